#!/usr/bin/env bash
# Clock skew and insertion delay

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/skew_report.sh bank_group|gossamer [--odb FILE] [--selftest]"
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
  echo "skew_report: cannot run: $*"
  exit 1
}

command -v openroad >/dev/null || cannot_run "openroad missing"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Read the top from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=base
if [[ $level == gossamer ]]; then
  variant=${CHECK_VARIANT:-base}
elif [[ ${CHECK_VARIANT:-base} != base ]]; then
  echo "skew_report: note: the partition is read from base in every revision"
fi
name=$level
[[ $variant == base ]] || name=${level}_$variant

# Judge the final database, or the clock tree stage before it
results=build/flow/$level/results/asap7/$level/$variant
partition_results=build/flow/bank_group/results/asap7/bank_group/base
spef=""
if [[ -z $odb ]]; then
  for stage in 6_final 4_cts 4_1_cts; do
    if [[ -f $results/$stage.odb ]]; then
      odb=$results/$stage.odb
      break
    fi
  done
  [[ -n $odb ]] || cannot_run "no clock tree database in $results (4_cts.odb or later)"
fi
[[ -f $odb ]] || cannot_run "$odb missing"
[[ $odb == */6_final.odb && -f ${odb%.odb}.spef ]] && spef=${odb%.odb}.spef
sdc=constraints/${level}_func.sdc
[[ -f $sdc ]] || cannot_run "$sdc missing"
out=${SKEW_REPORT_DIR:-build/checks/skew/$name}
mkdir -p "$out"

# The top needs the partition's own mean arrival, measured afresh, and another variant keeps that measurement apart
partition_out=build/checks/skew/bank_group
partition_log=build/checks/skew/partition.log
if [[ $variant != base ]]; then
  partition_out=$out/partition
  partition_log=$out/partition.log
fi
if [[ $level == gossamer ]]; then
  for corner in slow fast; do
    [[ -f $partition_results/bank_group_$corner.lib ]] || cannot_run "$partition_results/bank_group_$corner.lib missing"
  done
  echo "skew_report: measuring the partition first"
  rm -f "$partition_out"/summary_*.txt
  SKEW_FLAT_PARTITION=1 SKEW_REPORT_DIR=$partition_out scripts/skew_report.sh bank_group > "$partition_log" 2>&1 || true
  for corner in slow fast; do
    [[ -f $partition_out/summary_$corner.txt ]] || cannot_run "$partition_out/summary_$corner.txt missing"
  done
fi

run() {
  local database=$1 name=$2 corner status=0 result=0
  for corner in slow fast; do
    status=0
    SKEW_LEVEL=$level SKEW_CORNER=$corner SKEW_ODB=$database SKEW_SDC=$sdc SKEW_SPEF=$spef SKEW_OUT=$out \
      SKEW_PARTITION_RESULTS=$partition_results SKEW_PARTITION_SUMMARY=$partition_out/summary_$corner.txt \
      timeout 1800 openroad -no_init -no_splash -exit scripts/skew_report.tcl > "$out/${name}_$corner.log" 2>&1 \
      || status=$?
    grep -E "^(skew_report|FIGURE)|ERROR|Error" "$out/${name}_$corner.log" || true
    [[ $status == 0 ]] || result=$status
  done
  return $result
}

if [[ $selftest == 0 ]]; then
  status=0
  run "$odb" skew_report || status=$?
  exit $status
fi

# Unclock a flop in a copy and expect the check to fail
echo "skew_report: selftest with tests/faults/unclocked_flop.tcl"
FAULT_ODB=$odb FAULT_OUT=$out/selftest.odb openroad -no_init -no_splash -exit tests/faults/unclocked_flop.tcl \
  > "$out/selftest_fault.log" 2>&1 || { tail -5 "$out/selftest_fault.log"; cannot_run "the fault could not be planted"; }
grep "^unclocked_flop" "$out/selftest_fault.log"
out=$out/selftest
mkdir -p "$out"
if run "${out%/selftest}/selftest.odb" selftest; then
  echo "skew_report: selftest FAIL, the check passed on the fault"
  exit 1
fi
echo "skew_report: selftest PASS"
