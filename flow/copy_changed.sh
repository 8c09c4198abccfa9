#!/usr/bin/env bash
# Copies each file of FROM into TO only where its content differs, so that a rewritten but equal
# view keeps its date and the flows that read it are not made again.
# Usage: copy_changed.sh FROM TO
set -euo pipefail
from=$1
to=$2
test -d "$from" || { echo "copy_changed: $from is not a folder" >&2; exit 1; }
mkdir -p "$to"
changed=0
same=0
for file in "$from"/*; do
  name=$(basename "$file")
  if cmp -s "$file" "$to/$name"; then
    same=$((same + 1))
  else
    cp "$file" "$to/$name"
    changed=$((changed + 1))
    echo "copy_changed: $name changed"
  fi
done
echo "copy_changed: $changed files changed, $same equal, in $to"
