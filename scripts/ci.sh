#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: running"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Pass a signoff run only on its verdict line
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" = 0 ] || return 1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' || return 1
}

placed=build/flow/bank_group/results/asap7/bank_group/base/3_place.odb
synth_top=build/flow/gossamer-early/results/asap7/gossamer/early/1_2_yosys.v

# Function: bench, mutants and coverage at both levels
step signoff-gossamer verdict build/ci/signoff-gossamer.out \
  signoff run signoff/gossamer.toml -j "${NUM_CORES:-8}" --only lock,design,bench,mutants,coverage --out build/signoff/ci-gossamer
step signoff-bank_group verdict build/ci/signoff-bank_group.out \
  signoff run signoff/bank_group.toml -j "${NUM_CORES:-8}" --only lock,design,bench,mutants,coverage --out build/signoff/ci-bank_group

# Restructured loop against the reference loop
step trace-compare scripts/trace_compare.sh
step trace-compare-fault tests/faults/check_trace_mismatch.sh

# The bench on deliberate RTL faults, each of which one run must catch
step bench-fault tests/faults/check_bench_faults.sh

# Partition through placement, top through synthesis
step flow-bank_group-place make bank_group-place FLOW_CORES="${NUM_CORES:-8}"
step flow-gossamer-synth make gossamer-synth-early FLOW_CORES="${NUM_CORES:-8}"

# Constraints and taps before routing
step early-bank_group verdict build/ci/early-bank_group.out \
  signoff run signoff/bank_group.toml --early "$placed" --out build/signoff/ci-early-bank_group
step early-gossamer verdict build/ci/early-gossamer.out \
  signoff run signoff/gossamer.toml --early "$synth_top" --out build/signoff/ci-early-gossamer

# Floorplan and scan targets of the placed partition
step floorplan-targets make bank_group-check FLOW_CORES="${NUM_CORES:-8}"
step own-check-faults make check-faults-placed

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
