#!/usr/bin/env bash
# Runs a build stage unless it has already run on the same inputs.
# Usage: keyed_stage.sh KEY_FILE INPUT... -- COMMAND...
# The key is the SHA-256 of the command line and of every input's content, so a stage is redone when
# its inputs' content changes, not their dates. The key file is written only after the command passes,
# and a missing input stops the stage.
set -euo pipefail
key=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ] || [ ${#inputs[@]} -eq 0 ]; then
  echo "keyed_stage: usage: keyed_stage.sh KEY_FILE INPUT... -- COMMAND..." >&2
  exit 2
fi
shift
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "keyed_stage: input $input is missing" >&2
    exit 1
  fi
done
sum=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$sum" ]; then
  echo "keyed_stage: $key is up to date, stage skipped"
  exit 0
fi
rm -f "$key"
"$@"
mkdir -p "$(dirname "$key")"
echo "$sum" > "$key"
echo "keyed_stage: $key written"
