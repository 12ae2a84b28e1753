#!/usr/bin/env bash
# SLVT share

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/slvt_share.sh bank_group|gossamer [--odb FILE] [--selftest]"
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
  echo "slvt_share: cannot run: $*"
  exit 1
}

command -v openroad >/dev/null || cannot_run "openroad missing"

# Read the top from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=base
if [[ $level == gossamer ]]; then
  variant=${CHECK_VARIANT:-base}
elif [[ ${CHECK_VARIANT:-base} != base ]]; then
  echo "slvt_share: note: the partition is read from base in every revision"
fi
name=$level
[[ $variant == base ]] || name=${level}_$variant

# Judge the final database, or else the newest one while the flow is under way
results=build/flow/$level/results/asap7/$level/$variant
if [[ -z $odb ]]; then
  odb=$results/6_final.odb
  if [[ ! -f $odb ]]; then
    newest=$(ls -t "$results"/*.odb 2>/dev/null | head -1 || true)
    [[ -n $newest ]] || cannot_run "$odb missing"
    echo "slvt_share: note: $odb missing, judging the newest database"
    odb=$newest
  fi
fi
[[ -f $odb ]] || cannot_run "$odb missing"
out=build/checks/slvt/$name
mkdir -p "$out"

run() {
  local database=$1 log=$2 status=0
  SLVT_LEVEL=$level SLVT_ODB=$database timeout 600 openroad -no_init -no_splash -exit scripts/slvt_share.tcl \
    > "$log" 2>&1 || status=$?
  grep -E "^(slvt_share|FIGURE)|ERROR|Error" "$log" || true
  return $status
}

if [[ $selftest == 0 ]]; then
  status=0
  run "$odb" "$out/slvt_share.log" || status=$?
  exit $status
fi

# Swap cells to SLVT in a copy and expect the check to fail
echo "slvt_share: selftest with tests/faults/slvt_swap.tcl"
FAULT_ODB=$odb FAULT_OUT=$out/selftest.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl \
  > "$out/selftest_fault.log" 2>&1 || { tail -5 "$out/selftest_fault.log"; cannot_run "the fault could not be planted"; }
grep "^slvt_swap" "$out/selftest_fault.log"
if run "$out/selftest.odb" "$out/selftest.log"; then
  echo "slvt_share: selftest FAIL, the check passed on the fault"
  exit 1
fi
echo "slvt_share: selftest PASS"
