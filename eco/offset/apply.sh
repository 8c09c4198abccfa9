#!/usr/bin/env bash
# Apply an ECO's patch to copies of the files that it names, from the project's root:
#   bash eco/apply.sh eco/NAME/rtl.patch build/eco/NAME
# The frozen design's files stay as they are. The patch must apply with no fuzz and no offset
# warning that leaves a hunk out; a copy is replaced only where its content changed, so that a
# stage keyed on the copies' content does not run again on equal files.
set -euo pipefail
patch_file=$1
out=$2
[[ -s $patch_file ]] || { echo "eco: no patch $patch_file" >&2; exit 1; }
mapfile -t files < <(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
((${#files[@]} > 0)) || { echo "eco: $patch_file names no file" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in "${files[@]}"; do
  [[ -f $file ]] || { echo "eco: $patch_file names $file, which the project lacks" >&2; exit 1; }
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file"
done
patch -d "$work" -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < "$patch_file" \
  || { echo "eco: $patch_file does not apply to the project's files" >&2; exit 1; }
for file in "${files[@]}"; do
  mkdir -p "$out/$(dirname "$file")"
  if ! cmp -s "$work/$file" "$out/$file"; then
    cp "$work/$file" "$out/$file"
    echo "eco: wrote $out/$file"
  fi
done
echo "eco: $patch_file applied to ${#files[@]} files in $out"
