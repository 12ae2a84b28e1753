#!/usr/bin/env bash
# Hand-off views of one level

set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [[ $level != bank_group && $level != gossamer ]]; then
  echo "usage: scripts/views.sh bank_group|gossamer" >&2
  exit 2
fi
results=build/flow/$level/results/asap7/$level/base
views=build/views/$level

# List each view as source and hand-off name
sources=(
  "$results/6_final.gds" "$level.gds"
  "$results/6_final.v" "$level.v"
  "$results/6_final.spef" "$level.spef"
  "constraints/${level}_func.sdc" "${level}_func.sdc"
  "constraints/${level}_shift.sdc" "${level}_shift.sdc"
)
if [[ $level == bank_group ]]; then
  sources+=(
    "$results/$level.lef" "$level.lef"
    "$results/${level}_slow.lib" "${level}_slow.lib"
    "$results/${level}_typical.lib" "${level}_typical.lib"
    "$results/${level}_fast.lib" "${level}_fast.lib"
  )
fi

# Check every source before copying any
missing=0
for ((i = 0; i < ${#sources[@]}; i += 2)); do
  if [[ ! -s ${sources[i]} ]]; then
    echo "views: $level: missing or empty ${sources[i]}" >&2
    missing=$((missing + 1))
  fi
done
if ((missing > 0)); then
  echo "views: $level: FAIL, nothing copied ($missing missing)" >&2
  exit 1
fi

# Replace the level's views
rm -rf "$views"
mkdir -p "$views"
for ((i = 0; i < ${#sources[@]}; i += 2)); do
  echo "views: $level: ${sources[i]} -> $views/${sources[i + 1]}"
  cp "${sources[i]}" "$views/${sources[i + 1]}"
done

# Record the checkout and the checksums
commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit with uncommitted changes"
fi
{
  echo "# $level views from commit $commit"
  for ((i = 1; i < ${#sources[@]}; i += 2)); do
    (cd "$views" && sha256sum "${sources[i]}")
  done
} > "$views/MANIFEST"
echo "views: $level: $((${#sources[@]} / 2)) files and MANIFEST in $views"
