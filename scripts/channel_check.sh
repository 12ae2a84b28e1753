#!/usr/bin/env bash
# Floorplan utilization and channel check

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/channel_check.sh bank_group|gossamer [--odb FILE] [--selftest]"
level=${1:-}
[[ $level == bank_group || $level == gossamer ]] || { echo "$usage" >&2; exit 2; }
shift
odb=""
selftest=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --odb) odb=${2:-}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cannot_run() {
  echo "channel_check: cannot run: $*"
  exit 1
}

command -v openroad >/dev/null || cannot_run "openroad missing"

# Read the top from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=base
if [[ $level == gossamer ]]; then
  variant=${CHECK_VARIANT:-base}
elif [[ ${CHECK_VARIANT:-base} != base ]]; then
  echo "channel_check: note: the partition is read from base in every revision"
fi
name=$level
[[ $variant == base ]] || name=${level}_$variant

# The partition is judged at its starting floorplan, the top once its partitions are placed
results=build/flow/$level/results/asap7/$level/$variant
if [[ -z $odb ]]; then
  if [[ $level == bank_group ]]; then
    odb=$results/2_1_floorplan.odb
  else
    odb=$results/2_floorplan.odb
  fi

  # An ECO variant starts from the routed base and has no floorplan stage of its own
  if [[ $variant != base && ! -f $odb ]]; then
    echo "channel_check: note: $odb missing, judging $results/6_final.odb"
    odb=$results/6_final.odb
  fi
fi
[[ -f $odb ]] || cannot_run "$odb missing"
out=build/checks/channels/$name
mkdir -p "$out"

run() {
  local database=$1 log=$2 status=0
  CHANNEL_LEVEL=$level CHANNEL_ODB=$database timeout 600 openroad -no_init -no_splash -exit \
    scripts/channel_check.tcl > "$log" 2>&1 || status=$?
  grep -E "^(channel_check|FIGURE)|ERROR|Error" "$log" || true
  return $status
}

if [[ $selftest == 0 ]]; then
  status=0
  run "$odb" "$out/channel_check.log" || status=$?
  [[ $status == 0 ]] || echo "channel_check: FAIL $name (exit $status), log in $out/channel_check.log"
  exit $status
fi

# Damage a copy and expect the check to fail
echo "channel_check: selftest with tests/faults/floorplan_faults.tcl"
FAULT_ODB=$odb FAULT_OUT=$out/selftest.odb openroad -no_init -no_splash -exit tests/faults/floorplan_faults.tcl \
  > "$out/selftest_fault.log" 2>&1 || { tail -5 "$out/selftest_fault.log"; cannot_run "the fault could not be planted"; }
grep "^floorplan_faults" "$out/selftest_fault.log"
if run "$out/selftest.odb" "$out/selftest.log"; then
  echo "channel_check: selftest FAIL, the check passed on the fault"
  exit 1
fi
echo "channel_check: selftest PASS"
