#!/bin/bash
# ECO revision source copy
set -euo pipefail
cd "$(dirname "$0")/.."

copy=build/eco
patch_file=eco/late_change.patch

# copy the base sources that the patch and the bench touch
echo "eco_copy: copying the base sources to $copy"
rm -rf "$copy"
mkdir -p "$copy/doc" "$copy/scripts"
cp -r rtl tb design.json "$copy/"
cp doc/interface.rst "$copy/doc/"
cp scripts/trace_compare.sh "$copy/scripts/"

# Try the patch first without fuzz, so that a base that has moved under it leaves no half-patched copy.
echo "eco_copy: checking $patch_file against the copy"
if ! patch -p1 -F0 -N --dry-run -d "$copy" < "$patch_file"; then
  rm -rf "$copy"
  echo "eco_copy: FAIL, $patch_file does not apply cleanly to the base sources"
  exit 1
fi

# apply the patch
patch -p1 -F0 -N -s --no-backup-if-mismatch -d "$copy" < "$patch_file"
echo "eco_copy: PASS, ECO revision sources in $copy"
