#!/usr/bin/env bash
# Hand-off views of one revision

set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:-}
case $revision in
  base)
    top_signoff=build/signoff/gossamer
    trace_home=.
    trace_report=build/tb/trace/report.txt
    ;;
  eco)
    top_signoff=build/signoff/gossamer_eco
    trace_home=build/eco
    trace_report=build/eco/trace/report.txt
    ;;
  *)
    echo "usage: scripts/views.sh base|eco" >&2
    exit 2
    ;;
esac
top=build/flow/gossamer/results/asap7/gossamer/$revision
partition=build/flow/bank_group/results/asap7/bank_group/base
partition_signoff=build/signoff/bank_group
views=build/views/$revision
logs=build/views/logs/$revision
corners=(SS TT FF)
declare -A corner_name=([SS]=slow [TT]=typical [FF]=fast)
declare -A kit_corner=([SS]=WC [TT]=TC [FF]=BC)

# List each copied view as source and hand-off name
copies=(
  "$top/6_final.gds" gossamer.gds
  "$partition/6_final.gds" bank_group.gds
  "$top/6_final.v" gossamer.v
  "$partition/6_final.v" bank_group.v
  "$partition/bank_group.lef" bank_group.lef
  handoff/gossamer.pins gossamer.pins
  handoff/bank_group.pins bank_group.pins
  "$trace_report" trace_compare.txt
)
for corner in "${corners[@]}"; do
  copies+=(
    "$partition/bank_group_${corner_name[$corner]}.lib" "bank_group_${corner_name[$corner]}.lib"
    "$top_signoff/parasitics/$corner.spef" "gossamer_$corner.spef"
    "$partition_signoff/parasitics/$corner.spef" "bank_group_$corner.spef"
  )
done
databases=("$top/6_final.odb" "$partition/6_final.odb")

# Check every source before writing any view
sources=("${databases[@]}")
for ((i = 0; i < ${#copies[@]}; i += 2)); do
  sources+=("${copies[i]}")
done
missing=0
for source in "${sources[@]}"; do
  if [[ ! -s $source ]]; then
    echo "views: $revision: missing or empty $source" >&2
    missing=$((missing + 1))
  fi
done
if ((missing > 0)); then
  echo "views: $revision: FAIL, nothing written ($missing missing)" >&2
  exit 1
fi

# Replace the revision's views
rm -rf "$views" "$logs"
mkdir -p "$views" "$logs"
for ((i = 0; i < ${#copies[@]}; i += 2)); do
  echo "views: $revision: ${copies[i]} -> $views/${copies[i + 1]}"
  cp "${copies[i]}" "$views/${copies[i + 1]}"
done
failed=()

# Ask the flow for one of a level's settings
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG="flow/$1/config.mk" \
    "print-$2" | sed "s/^$2: //"
}

# Collect each level's libraries by corner, the partition's own views among the top's
declare -A libraries
partition_macros=$(setting bank_group ADDITIONAL_LIBS)
top_macros=$(setting gossamer MACRO_LIBS)
for corner in "${corners[@]}"; do
  libraries[bank_group,$corner]="$(setting bank_group "${kit_corner[$corner]}_NLDM_LIB_FILES") $partition_macros"
  libraries[gossamer,$corner]="$(setting gossamer "${kit_corner[$corner]}_NLDM_LIB_FILES") $top_macros"
  libraries[gossamer,$corner]+=" $views/bank_group_${corner_name[$corner]}.lib"
done
declare -A database=([bank_group]=$partition/6_final.odb [gossamer]=$top/6_final.odb)

# Hold both pin orders to the committed ones, and the partition that the top places to the partition's own
pin_order() {
  PIN_ORDER_ODB=$1 PIN_ORDER_OUT=$2 PIN_ORDER_MASTER=${3:-} \
    openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl > "${2%.pins}_pins.log" 2>&1
}
for level in gossamer bank_group; do
  echo "views: $revision: $level pin order"
  if ! pin_order "${database[$level]}" "$logs/$level.pins"; then
    failed+=("$level pin order not written ($logs/${level}_pins.log)")
  elif ! cmp -s "$logs/$level.pins" "handoff/$level.pins"; then
    failed+=("$level pin order differs from handoff/$level.pins ($logs/$level.pins)")
  fi
done
echo "views: $revision: the partition's pin order as the top places it"
if ! pin_order "${database[gossamer]}" "$logs/bank_group_in_top.pins" bank_group; then
  failed+=("partition pin order in the top not written ($logs/bank_group_in_top_pins.log)")
elif ! diff -q <(grep -v '^#' "$logs/bank_group_in_top.pins") <(grep -v '^#' "$logs/bank_group.pins") > /dev/null; then
  failed+=("the top places a partition whose pins differ from the partition's database ($logs/bank_group_in_top.pins)")
fi

# Write each mode's constraints out on the final database, then read them back with the netlist alone
for level in bank_group gossamer; do
  for mode in func shift; do
    sdc=$views/${level}_$mode.sdc
    log=$logs/${level}_${mode}_sdc.log
    echo "views: $revision: $sdc"
    if ! env -u FLOW_SCAN_FREE VIEWS_ODB="${database[$level]}" VIEWS_SDC="constraints/${level}_$mode.sdc" VIEWS_OUT="$sdc" \
        VIEWS_LIBS_SS="${libraries[$level,SS]}" VIEWS_LIBS_TT="${libraries[$level,TT]}" \
        VIEWS_LIBS_FF="${libraries[$level,FF]}" VIEWS_SPEF_SS="$views/${level}_SS.spef" \
        VIEWS_SPEF_TT="$views/${level}_TT.spef" VIEWS_SPEF_FF="$views/${level}_FF.spef" \
        openroad -no_init -no_splash -threads 1 -exit scripts/views_sdc.tcl > "$log" 2>&1; then
      failed+=("${level}_$mode.sdc: $(grep '^views_sdc: FAIL\|Error' "$log" | tail -1 || true) ($log)")
    fi
    warnings=$(grep -c '^\[WARNING.*\.spef' "$log" || true)
    if ((warnings > 0)); then
      failed+=("${level}_$mode.sdc: $warnings warning lines from read_spef, so the SPEF is not of this database ($log)")
    fi
    [[ -s $sdc ]] || continue

    log=$logs/${level}_${mode}_readback.log
    echo "views: $revision: reading $sdc back"
    if ! READBACK_LIBS="${libraries[$level,SS]}" READBACK_NETLIST="$views/$level.v" READBACK_TOP=$level \
        READBACK_SDC="$sdc" sta -no_init -no_splash -exit scripts/sdc_readback.tcl > "$log" 2>&1; then
      failed+=("${level}_$mode.sdc does not read back: $(grep '^sdc_readback: FAIL' "$log" | tail -1 || true) ($log)")
    fi
  done
done

# Write the top's timing model one corner a session, and its abstract with the slow one. The scan inputs are left
# free, as in the partition's abstract, so that the model keeps the scan ports' arcs.
for corner in "${corners[@]}"; do
  name=gossamer_${corner_name[$corner]}
  log=$logs/$name.log
  lef=()
  [[ $corner == SS ]] && lef=(VIEWS_LEF="$views/gossamer.lef")
  echo "views: $revision: $views/$name.lib"
  start=$SECONDS
  if ! env FLOW_SCAN_FREE=1 VIEWS_LIBS="${libraries[gossamer,$corner]}" VIEWS_ODB="${database[gossamer]}" \
      VIEWS_SPEF="$views/gossamer_$corner.spef" VIEWS_SDC=constraints/gossamer_func.sdc VIEWS_LIBRARY="$name" \
      VIEWS_LIB="$views/$name.lib" "${lef[@]}" \
      openroad -no_init -no_splash -threads 1 -exit scripts/views_liberty.tcl > "$log" 2>&1; then
    failed+=("$name.lib: $(grep 'Error' "$log" | tail -1 || true) ($log)")
  fi
  echo "views: $revision: $name.lib in $((SECONDS - start)) s"
done

# Check that the trace comparison passed every bench run on this revision's own sources
echo "views: $revision: checking $trace_report"
if [[ $(tail -1 "$trace_report") != "trace_compare: PASS"* ]]; then
  failed+=("the trace comparison did not pass ($trace_report)")
fi
if ! grep -Eq '^trace_compare: ([0-9]+) of \1 bench runs selected$' "$trace_report"; then
  failed+=("the trace comparison left bench runs out ($trace_report)")
fi
if ! grep -E '^[0-9a-f]{64}  ' "$trace_report" | (cd "$trace_home" && sha256sum --check --quiet --strict); then
  failed+=("the trace comparison was run on other sources than $trace_home holds ($trace_report)")
fi

# Record the checkout, what failed, and every file's size and checksum
commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit with uncommitted changes"
fi
{
  echo "# Gossamer-SAR views of the $revision revision, from commit $commit"
  for failure in "${failed[@]}"; do
    echo "# FAILED: $failure"
  done
  echo "# file bytes sha256"
  for file in $(cd "$views" && ls | grep -vx MANIFEST); do
    printf '%-24s %12d %s\n' "$file" "$(stat -c %s "$views/$file")" "$(sha256sum < "$views/$file" | cut -d' ' -f1)"
  done
} > "$views/MANIFEST"

if ((${#failed[@]} > 0)); then
  printf "views: $revision: FAILED %s\n" "${failed[@]}" >&2
  echo "views: $revision: FAIL, ${#failed[@]} checks failed, see $views/MANIFEST" >&2
  exit 1
fi
echo "views: $revision: PASS, $(($(wc -l < "$views/MANIFEST") - 2)) files and MANIFEST in $views"
