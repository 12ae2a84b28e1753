#!/usr/bin/env bash
# Scan chain check

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/chain_check.sh bank_group|gossamer [--odb FILE] [--selftest]"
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
  echo "chain_check: cannot run: $*"
  exit 1
}

command -v openroad >/dev/null || cannot_run "openroad missing"

# Read the top from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=base
if [[ $level == gossamer ]]; then
  variant=${CHECK_VARIANT:-base}
elif [[ ${CHECK_VARIANT:-base} != base ]]; then
  echo "chain_check: note: the partition is read from base in every revision"
fi
name=$level
[[ $variant == base ]] || name=${level}_$variant

# Pick the newest database written after stitching
results=build/flow/$level/results/asap7/$level/$variant
if [[ -z $odb ]]; then
  stages=(6_final 6_1_fill 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 4_1_cts 3_place 3_5_place_dp 3_4_place_resized
          3_3_place_gp 3_2_place_iop 3_1_place_gp_skip_io)
  candidates=()
  for stage in "${stages[@]}"; do
    [[ -f $results/$stage.odb ]] && candidates+=("$results/$stage.odb")
  done
  [[ ${#candidates[@]} -gt 0 ]] || cannot_run "no stitched database in $results (3_1_place_gp_skip_io.odb or later)"
  odb=$(ls -t "${candidates[@]}" | head -1)
fi
[[ -f $odb ]] || cannot_run "$odb missing"

# A chain at the top passes through the partitions, so their trace comes first
partition=""
if [[ $level == gossamer ]]; then
  partition=build/checks/chains/bank_group/chains.txt
  if [[ ! -f $partition ]]; then
    echo "chain_check: tracing the partition first"
    scripts/chain_check.sh bank_group > /dev/null || true
  fi
  [[ -s $partition ]] || cannot_run "$partition missing"
fi

run() {
  local name=$1 database=$2 log
  local out=build/checks/chains/$name
  mkdir -p "$out"
  log=$out/chain_check.log
  CHAIN_LEVEL=$level CHAIN_ODB=$database CHAIN_OUT=$out CHAIN_PARTITION=$partition \
    timeout 1800 openroad -no_init -no_splash -exit scripts/chain_check.tcl > "$log" 2>&1
  local status=$?
  echo "$database" > "$out/source.txt"
  grep -E "^(chain_check|FIGURE)|ERROR|Error" "$log" || true
  return $status
}

# Run on the flow's database
if [[ $selftest == 0 ]]; then
  status=0
  run "$name" "$odb" || status=$?
  [[ $status == 0 ]] || echo "chain_check: FAIL $name (exit $status), log in build/checks/chains/$name/chain_check.log"
  exit $status
fi

# Damage a copy and expect the check to fail with the fault's own miss, which the clean database lacks
fault_dir=build/checks/chains/selftest_$name
mkdir -p "$fault_dir"
run "selftest_$name/clean" "$odb" > /dev/null || true
clean_log=$fault_dir/clean/chain_check.log
declare -A signatures=([cut]="is broken" [join]="but ends at" [mix]="mixes clocks" [meta_end]="synchroniser first stage")
faults=(cut join)
[[ $level == gossamer ]] && faults+=(mix meta_end)
for fault in "${faults[@]}"; do
  echo "chain_check: selftest, fault $fault from tests/faults/chain_faults.tcl"
  if ! FAULT=$fault FAULT_ODB=$odb FAULT_OUT=$fault_dir/$fault.odb \
      openroad -no_init -no_splash -exit tests/faults/chain_faults.tcl > "$fault_dir/$fault.log" 2>&1; then
    tail -5 "$fault_dir/$fault.log"
    cannot_run "the fault $fault could not be planted"
  fi
  grep "^chain_faults" "$fault_dir/$fault.log"
  signature=${signatures[$fault]}
  grep -q "MISS.*$signature" "$clean_log" && cannot_run "the clean database already shows '$signature'"
  run "selftest_$name/$fault" "$fault_dir/$fault.odb" | grep "MISS.*$signature" || true
  if ! grep -q "MISS.*$signature" "$fault_dir/$fault/chain_check.log"; then
    echo "chain_check: selftest FAIL, the fault $fault gave no '$signature' miss"
    exit 1
  fi
  echo "chain_check: selftest, fault $fault caught"
done
echo "chain_check: selftest PASS"
