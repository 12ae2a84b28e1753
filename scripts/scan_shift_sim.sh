#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift_sim.sh bank_group|gossamer [--odb FILE | --netlist LEVEL.v [bank_group.v]] [--selftest]"
level=${1:-}
[[ $level == bank_group || $level == gossamer ]] || { echo "$usage" >&2; exit 2; }
shift
netlists=()
odb_option=()
selftest=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --netlist)
      shift
      while [[ $# -gt 0 && $1 != --* ]]; do
        netlists+=("$1")
        shift
      done
      ;;
    --odb) odb_option=(--odb "${2:-}"); shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cannot_run() {
  echo "scan_shift: cannot run: $*"
  exit 1
}

for tool in iverilog vvp openroad; do
  command -v $tool >/dev/null || cannot_run "$tool missing"
done
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Read the top from CHECK_VARIANT, and the partition, which both revisions share, from base
variant=base
[[ $level == gossamer ]] && variant=${CHECK_VARIANT:-base}
name=$level
[[ $variant == base ]] || name=${level}_$variant
run=build/checks/scan/$name$([[ $selftest == 1 ]] && echo _selftest || true)
rm -rf "$run"
mkdir -p "$run/sdf"
run=$(cd "$run" && pwd)

# Trace the chains for their lengths and inversions, dropping an earlier trace so that a missing database fails
echo "scan_shift: tracing the chains of $name"
chains=build/checks/chains/$name/chains.txt
rm -f "$chains"
scripts/chain_check.sh "$level" "${odb_option[@]}" > "$run/chain_check.log" 2>&1 || true
[[ -s $chains ]] || { tail -5 "$run/chain_check.log"; cannot_run "$chains missing"; }
grep -E "^chain_check: (chain|MISS)" "$run/chain_check.log" || true

# Write the netlists from the traced databases
write_netlist() {
  local odb=$1 out=$2
  echo "read_db $odb
write_verilog $out" > "$run/write_$(basename "$out" .v).tcl"
  openroad -no_init -no_splash -exit "$run/write_$(basename "$out" .v).tcl" > "$run/write_$(basename "$out" .v).log" 2>&1 \
    || cannot_run "write_verilog from $odb failed"
  echo "scan_shift: wrote $out from $odb"
}

if [[ ${#netlists[@]} -eq 0 ]]; then
  source_odb=$(cat "build/checks/chains/$name/source.txt")
  write_netlist "$source_odb" "$run/${level}_written.v"
  netlists=("$run/${level}_written.v")
  if [[ $level == gossamer ]]; then
    write_netlist "$(cat build/checks/chains/bank_group/source.txt)" "$run/bank_group_written.v"
    netlists+=("$run/bank_group_written.v")
  fi
fi
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || cannot_run "$netlist missing"
done

# Map LVT and SLVT cells to the RVT models, whose function is the same
sources=()
for netlist in "${netlists[@]}"; do
  module=$(grep -m1 -oP '^module \K\w+' "$netlist") || cannot_run "no module in $netlist"
  copy=$run/netlist_$module.v
  sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  sources+=("$copy")
done

# Cut one scan input in the selftest
if [[ $selftest == 1 ]]; then
  echo "scan_shift: selftest, cutting a scan input with tests/faults/scan_cut.awk"
  awk -v target=200 -f tests/faults/scan_cut.awk "$run/netlist_$level.v" > "$run/cut.v"
  grep -q "^// cut" "$run/cut.v" || cannot_run "the fault could not be planted"
  grep "^// cut" "$run/cut.v"
  mv "$run/cut.v" "$run/netlist_$level.v"
fi

# Place each netlist's registers for the delay annotation
: > "$run/annotate.vh"
for copy in "${sources[@]}"; do
  module=$(grep -m1 -oP '^module \K\w+' "$copy")
  case $module in
    "$level") scopes=(scan_shift_tb.dut) ;;
    bank_group) scopes=(scan_shift_tb.dut.u_bank_group_{0..3}) ;;
    *) cannot_run "no testbench scope known for netlist module $module" ;;
  esac
  for scope in "${scopes[@]}"; do
    awk -v scope="$scope" -v sdf_dir="$run/sdf" -f tests/four_state/annotate.awk "$copy" >> "$run/annotate.vh"
  done
done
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

# Write the expected lengths and inversions
count=$(grep -c '^chain ' "$chains")
ports=$(grep -oP 'input \[\K\d+(?=:0\] scan_in;)' "$run/netlist_$level.v" || true)
[[ -n $ports ]] || cannot_run "no scan_in bus in the $level netlist"
ports=$((ports + 1))
[[ $count == "$ports" ]] || echo "scan_shift: MISS $ports scan ports, $count chains traced"
awk '$1 == "chain" {
  printf "    length[%d] = %d;\n    inverted[%d] = %d;\n", $2, $10, $2, $12 % 2
}' "$chains" > "$run/chains.vh"

# Generate the testbench
ring_port=""
[[ $level == gossamer ]] && ring_port=".ring_clk(clk), .ring_rst_n(1'b1),"
cat > "$run/scan_shift_tb.sv" <<EOF
// Scan shift testbench, written by scripts/scan_shift_sim.sh

\`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = $ports;
  localparam int PATTERN = 96;
  localparam int MAX_CYCLES = 2000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int errors = 0;
  int chain_errors [CHAINS];
  int checked = 0;

  always #5.0 clk = ~clk;

  $level dut (
    .clk(clk), $ring_port
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

\`include "annotate.vh"

  initial begin
    int longest = 0;
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
$(cat "$run/chains.vh")

    // Draw a different pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        \$display("scan_shift: MISS chain %0d was not traced", chain);
        errors++;
        length[chain] = 0;
      end
      longest = longest > length[chain] ? longest : length[chain];
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
    if (longest + PATTERN > MAX_CYCLES) begin
      \$display("scan_shift: MISS the longest chain (%0d) exceeds the testbench", longest);
      \$finish;
    end
    \$display("scan_shift: shifting %0d chains for %0d cycles", CHAINS, longest + PATTERN);

    // Shift, and compare each output with the bit driven a chain length earlier
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 20) begin
              \$display("scan_shift: MISS chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] > 0) begin
        \$display("scan_shift: MISS chain %0d, %0d of %0d bits wrong", chain, chain_errors[chain], PATTERN);
      end
    end
    \$display("FIGURE scan_bits_checked %0d", checked);
    \$display("FIGURE scan_bit_errors %0d", errors);
    if (errors == 0 && checked == CHAINS * PATTERN) \$display("scan_shift: PASS");
    else \$display("scan_shift: FAIL %0d errors", errors);
    \$finish;
  end

endmodule
EOF

# Compile
models=()
for model in rtl/models/*.sv; do
  [[ $(basename "$model") == ICGx1_ASAP7_75t_R.sv ]] || models+=("$model")
done
echo "scan_shift: compiling ${#sources[@]} netlists with the kit's cell models"
if ! iverilog -g2012 -gspecify -I"$run" -s scan_shift_tb -o "$run/scan_shift.vvp" "$run/scan_shift_tb.sv" \
    "${sources[@]}" "${models[@]}" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" > "$run/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$run/compile.log" | head -20
  cannot_run "compilation failed, see $run/compile.log"
fi

# Simulate
echo "scan_shift: simulating"
status=0
timeout 3600 vvp -n "$run/scan_shift.vvp" > "$run/sim.log" 2>&1 || status=$?
grep -E "^(scan_shift|FIGURE)|SDF ERROR" "$run/sim.log" | grep -vE "^scan_shift: (PASS|FAIL)" | head -40
[[ $status == 124 ]] && cannot_run "simulation timed out"
grep -q "SDF ERROR" "$run/sim.log" && cannot_run "SDF annotation failed, see $run/sim.log"
verdict=$(grep -oP '^scan_shift: \K(PASS|FAIL)' "$run/sim.log" || true)
[[ -n $verdict ]] || cannot_run "simulation ended without a verdict (exit $status), see $run/sim.log"
if [[ $selftest == 1 ]]; then
  if [[ $verdict == FAIL ]]; then
    echo "scan_shift: selftest PASS, the cut chain was caught"
    exit 0
  fi
  echo "scan_shift: selftest FAIL, the check passed on a cut chain"
  exit 1
fi
[[ $verdict == PASS && $count == "$ports" ]] || { echo "scan_shift: FAIL $name"; exit 1; }
echo "scan_shift: PASS $name"
