#!/bin/bash
# Bench fault check: the bench must fail on each deliberate RTL fault of tests/faults whose name is listed here,
# and name the fault's effect in the run that is meant to catch it.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/tb/fault_bench
status=0

# fault patch, the run that must fail, and a line that its log must hold
faults=(
  "read_ahead_reset.patch|test=reset_main,seed=1|reset_main: 2 ingress credits after the release"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r patch run line <<< "$entry"
  name=${patch%.patch}
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  echo "check_bench_faults: $name: copying the project and applying tests/faults/$patch"
  cp -r rtl tb signoff doc constraints flow design.json "$copy/"
  patch -s -p1 -d "$copy" < "tests/faults/$patch"
  echo "check_bench_faults: $name: bench on the patched copy"
  if (cd "$copy" && signoff run signoff/gossamer.toml --only design,bench --out out) > "$copy/signoff.log" 2>&1; then
    cat "$copy/signoff.log"
    echo "check_bench_faults: $name: FAIL, the bench passed on the deliberate fault"
    status=1
    continue
  fi
  cat "$copy/signoff.log"
  log="$copy/out/bench/run.$run.log"
  if [ ! -f "$log" ]; then
    echo "check_bench_faults: $name: FAIL, no log of run $run"
    status=1
  elif ! grep -q "^PASS  design" "$copy/signoff.log"; then
    echo "check_bench_faults: $name: FAIL, the design check of the patched copy did not pass"
    status=1
  elif [ "$(grep -c "fail run/" "$copy/signoff.log")" != 1 ] || ! grep -qF "fail run/$run:" "$copy/signoff.log"; then
    echo "check_bench_faults: $name: FAIL, the bench failed in other runs than $run alone"
    status=1
  elif ! grep -q "^BENCH FAIL" "$log" || ! grep -qF "$line" "$log"; then
    echo "check_bench_faults: $name: FAIL, run $run did not fail with: $line"
    status=1
  else
    grep "^ERROR" "$log" | head -3
    echo "check_bench_faults: $name: run $run failed as it must"
  fi
done

if [ "$status" = 0 ]; then echo "check_bench_faults: PASS, every deliberate fault was caught"; else echo "check_bench_faults: FAIL"; fi
exit "$status"
