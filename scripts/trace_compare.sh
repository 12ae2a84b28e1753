#!/bin/bash
# Port trace comparison against the reference RTL
set -euo pipefail
cd "$(dirname "$0")/.."

reference=rtl/reference
runs=0
only=
out=build/tb/trace
while [ $# -gt 0 ]; do
  case "$1" in
    --reference) reference=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "trace_compare: unknown option $1" >&2; exit 2 ;;
  esac
done

# Keep the progress lines as the comparison's report
mkdir -p "$out"
report=$out/report.txt
: > "$report"
say() {
  echo "$@" | tee -a "$report"
}

if ! ls "$reference"/*.sv > /dev/null 2>&1; then
  say "trace_compare: FAIL, no reference RTL in $reference"
  exit 1
fi

# Read the design's files, bench and runs
read_design() {
  python3 -c "
import json, sys
design = json.load(open('design.json'))
part = sys.argv[1]
if part == 'files':
    print('\n'.join(design['files']))
elif part == 'bench':
    print('\n'.join(design['bench']['files']))
elif part == 'top':
    print(design['bench']['top'])
else:
    print('\n'.join(design['bench']['plusargs']))
" "$1"
}
mapfile -t design_files < <(read_design files)
mapfile -t bench_files < <(read_design bench)
mapfile -t plusargs < <(read_design plusargs)
total=${#plusargs[@]}
bench_top=$(read_design top)
models=(rtl/models/*.sv)
if [ -n "$only" ]; then
  mapfile -t plusargs < <(printf '%s\n' "${plusargs[@]}" | grep -e "$only")
fi
if [ "$runs" -gt 0 ]; then
  plusargs=("${plusargs[@]:0:$runs}")
fi
if [ "${#plusargs[@]}" -eq 0 ]; then
  say "trace_compare: FAIL, no bench run selected"
  exit 1
fi
say "trace_compare: ${#plusargs[@]} of $total bench runs selected"

# Build one bench
build() {
  local name=$1
  shift
  say "trace_compare: building the $name bench"
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial 0 --x-assign 0 -CFLAGS -O1 --output-split-cfuncs 1000 \
    --top-module "$bench_top" -Itb -Mdir "$out/$name" -o bench "$@" "${models[@]}" "${bench_files[@]}" \
    > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; say "trace_compare: FAIL, the $name bench does not build"; exit 1; }
}

# Swap in the reference files
reference_files=()
for file in "${design_files[@]}"; do
  if [ -f "$reference/$(basename "$file")" ]; then
    reference_files+=("$reference/$(basename "$file")")
    say "trace_compare: reference $(basename "$file") from $reference"
  else
    reference_files+=("$file")
  fi
done

# Record the checksum of every file that goes into either bench
say "trace_compare: sources"
sha256sum "${design_files[@]}" "${reference_files[@]}" "${models[@]}" "${bench_files[@]}" | sort -u -k 2 | tee -a "$report"

build current "${design_files[@]}"
# The first verified loop in rtl/reference has the ports of its own time, which gossamer.sv connects under
# GOSSAMER_REFERENCE_LOOP. Any other reference is taken to have the current ports.
reference_defines=()
if [ "$reference" = rtl/reference ]; then
  reference_defines=(+define+GOSSAMER_REFERENCE_LOOP)
fi
build reference "${reference_defines[@]}" "${reference_files[@]}"

# Run each entry on both and compare
failed=0
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | tr -c 'a-zA-Z0-9=\n' '_')
  read -r -a words <<< "$entry"
  for side in current reference; do
    timeout 600 "$out/$side/bench" "${words[@]}" +trace > "$out/$side.$name.log" 2>&1 || true
    grep '^TRACE ' "$out/$side.$name.log" > "$out/$side.$name.trace" || true
  done
  lines=$(wc -l < "$out/current.$name.trace")
  if [ "$lines" -eq 0 ]; then
    say "trace_compare: FAIL $entry, no trace from the current RTL (see $out/current.$name.log)"
    failed=1
    continue
  fi
  # Let paste die of SIGPIPE once awk has found the first difference
  first=$(paste -d'|' "$out/current.$name.trace" "$out/reference.$name.trace" | awk -F'|' '$1 != $2 { print NR; exit }') || true
  if [ -n "$first" ]; then
    say "trace_compare: FAIL $entry, first difference at trace line $first"
    say "  current:   $(sed -n "${first}p" "$out/current.$name.trace")"
    say "  reference: $(sed -n "${first}p" "$out/reference.$name.trace")"
    failed=1
  else
    verdict=$(grep -o 'BENCH [A-Z]*' "$out/current.$name.log" | tail -1 || true)
    say "trace_compare: $entry, $lines cycles equal (${verdict:-no verdict})"
  fi
done

if [ "$failed" -ne 0 ]; then
  say "trace_compare: FAIL"
  exit 1
fi
say "trace_compare: PASS, ${#plusargs[@]} runs equal cycle for cycle"
