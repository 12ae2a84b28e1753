#!/usr/bin/env bash
# Four-state control output simulation

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/four_state_sim.sh [--netlist final|synth|FILE...] [--selftest]"
netlists=()
selftest=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist)
      shift
      while [[ $# -gt 0 && $1 != --* ]]; do
        netlists+=("$1")
        shift
      done
      [[ ${#netlists[@]} -gt 0 ]] || { echo "$usage" >&2; exit 2; }
      ;;
    --selftest)
      selftest=1
      shift
      ;;
    *)
      echo "$usage" >&2
      exit 2
      ;;
  esac
done

# A selftest passes only when the check fails on the fault
fail() {
  echo "four_state: FAIL $*"
  if [[ $selftest == 1 ]]; then
    echo "four_state: selftest PASS, the unreset register was caught"
    exit 0
  fi
  exit 1
}

cannot_run() {
  echo "four_state: cannot run: $*"
  exit 1
}

command -v iverilog >/dev/null || cannot_run "iverilog missing"
command -v vvp >/dev/null || cannot_run "vvp missing"
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Take the top's RTL and netlists from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=${CHECK_VARIANT:-base}
case $variant in
  base)
    rtl_dir=rtl
    synth_variant=base
    suffix=""
    ;;
  eco)
    rtl_dir=build/eco/rtl
    synth_variant=eco-synth
    suffix=_eco
    [[ -f $rtl_dir/gossamer.sv ]] || cannot_run "$rtl_dir/gossamer.sv missing (make eco-rtl writes it)"
    echo "four_state: ECO revision, RTL from $rtl_dir"
    ;;
  *)
    cannot_run "no sources known for the variant $variant (base or eco)"
    ;;
esac

# Expand the level shorthands
case "${netlists[*]:-}" in
  final)
    netlists=(build/flow/gossamer/results/asap7/gossamer/$variant/6_final.v
              build/flow/bank_group/results/asap7/bank_group/base/6_final.v)
    ;;
  synth)
    netlists=(build/flow/gossamer/results/asap7/gossamer/$synth_variant/1_2_yosys.v
              build/flow/bank_group/results/asap7/bank_group/base/1_2_yosys.v)
    ;;
esac
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || cannot_run "$netlist missing"
done

# Pick the run folder, and the RTL of the selftest
if [[ $selftest == 1 ]]; then
  run=build/checks/four_state/selftest$suffix
  rm -rf "$run"
  mkdir -p "$run"
  cp -r "$rtl_dir" "$run/rtl"
  echo "four_state: selftest, applying tests/faults/four_state_unreset.patch to a copy of $rtl_dir/"
  patch -s -p1 -d "$run" < tests/faults/four_state_unreset.patch || cannot_run "the fault patch does not apply"
  rtl_dir=$run/rtl
elif [[ ${#netlists[@]} -gt 0 ]]; then
  run=build/checks/four_state/netlist$suffix
else
  run=build/checks/four_state/rtl$suffix
fi
mkdir -p "$run"
run=$(cd "$run" && pwd)

# Prepare the netlists
sources=("$rtl_dir/gossamer_pkg.sv")
defines=()
netlist_modules=" "
if [[ ${#netlists[@]} -gt 0 ]]; then
  mkdir -p "$run/sdf"
  : > "$run/annotate.vh"
  for netlist in "${netlists[@]}"; do
    copy=$run/netlist_$(grep -m1 -oP '^module \K\w+' "$netlist").v

    # Map LVT and SLVT cells to the RVT models, whose function is the same
    sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
    modules=$(grep -oP '^module \K\w+' "$copy" | tr '\n' ' ')
    echo "four_state: netlist $netlist defines: $modules"
    netlist_modules+="$modules "
    sources+=("$copy")

    # Place each module's registers in the testbench hierarchy
    for module in $modules; do
      case $module in
        gossamer) scopes=(four_state_tb.dut) ;;
        bank_group) scopes=(four_state_tb.dut.u_bank_group_{0..3}) ;;
        *) cannot_run "no testbench scope known for netlist module $module" ;;
      esac
      for scope in "${scopes[@]}"; do
        awk -v scope="$scope" -v sdf_dir="$run/sdf" -f tests/four_state/annotate.awk "$copy" >> "$run/annotate.vh"
      done
    done
  done

  # Write a clock-to-output delay of 10 ps for each register cell
  for cell in $(grep -oP 'sdf/\K[A-Za-z0-9_]+(?=\.sdf)' "$run/annotate.vh" | sort -u); do
    edge=posedge
    [[ $cell == DFFL* || $cell == SDFL* || $cell == DLL* ]] && edge=negedge
    output=QN
    [[ $cell == DHL* || $cell == DLL* || $cell == DFFHQx* || $cell == DFFLQx* ]] && output=Q
    cat > "$run/sdf/$cell.sdf" <<EOF
(DELAYFILE
  (SDFVERSION "3.0")
  (TIMESCALE 1ns)
  (CELL (CELLTYPE "$cell") (INSTANCE)
    (DELAY (ABSOLUTE (IOPATH ($edge CLK) $output (0.01) (0.01)))))
)
EOF
  done
  defines+=(-DGATE_ANNOTATE -gspecify -I"$run")
  sources+=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v")
fi

# Add the RTL that no netlist replaces
for file in "$rtl_dir"/*.sv "$rtl_dir"/models/*.sv; do
  module=$(basename "$file" .sv)
  [[ $module == gossamer_pkg ]] && continue
  [[ $netlist_modules == *" $module "* ]] && continue
  [[ ${#netlists[@]} -gt 0 && $module == ICGx1_ASAP7_75t_R ]] && continue
  sources+=("$file")
done
sources+=(tests/four_state/four_state_tb.sv)

# Compile
echo "four_state: compiling ${#sources[@]} files into $run"
if ! iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$run/four_state.vvp" "${sources[@]}" \
    > "$run/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$run/compile.log" | head -20
  cannot_run "compilation failed, see $run/compile.log"
fi

# Simulate
echo "four_state: simulating"
status=0
timeout 3600 vvp -n "$run/four_state.vvp" > "$run/sim.log" 2>&1 || status=$?
grep -E "^(four_state|FIGURE)|SDF ERROR" "$run/sim.log" | grep -v "^four_state: PASS" | head -60
[[ $status == 124 ]] && cannot_run "simulation timed out"
grep -q "SDF ERROR" "$run/sim.log" && cannot_run "SDF annotation failed, see $run/sim.log"
grep -q "^four_state: FAIL" "$run/sim.log" && fail "see $run/sim.log"
grep -q "^four_state: PASS" "$run/sim.log" || cannot_run "simulation ended without a verdict (exit $status), see $run/sim.log"
if [[ $selftest == 1 ]]; then
  echo "four_state: selftest FAIL, the check passed on the fault"
  exit 1
fi
echo "four_state: PASS"
