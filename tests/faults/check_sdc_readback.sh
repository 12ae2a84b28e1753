#!/bin/bash
# SDC read-back fault check
set -euo pipefail
cd "$(dirname "$0")/../.."

views=build/views/${1:-base}
work=build/views/fault_readback
sdc=$views/bank_group_func.sdc
for file in "$sdc" "$views/bank_group.v"; do
  if [ ! -s "$file" ]; then
    echo "check_sdc_readback: FAIL, cannot run without $file (make views)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Read the partition's slow libraries, as make views does
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG=flow/bank_group/config.mk \
    "print-$1" | sed "s/^$1: //"
}
libraries="$(setting WC_NLDM_LIB_FILES) $(setting ADDITIONAL_LIBS)"

# Break one copy with a port that the netlist lacks and one with an unclosed bracket
port=$(grep -m1 -o 'get_ports {[a-z0-9_]*valid}' "$sdc" | sed 's/get_ports {\(.*\)}/\1/')
sed "s/get_ports {$port}/get_ports {${port}_missing}/" "$sdc" > "$work/unknown_port.sdc"
sed '0,/^set_input_delay/s/\]$//' "$sdc" > "$work/open_bracket.sdc"
cp "$sdc" "$work/intact.sdc"

# The intact copy must read back and each broken one must fail
status=0
for copy in intact unknown_port open_bracket; do
  echo "check_sdc_readback: reading $copy.sdc"
  if READBACK_LIBS="$libraries" READBACK_NETLIST="$views/bank_group.v" READBACK_TOP=bank_group \
      READBACK_SDC="$work/$copy.sdc" sta -no_init -no_splash -exit scripts/sdc_readback.tcl > "$work/$copy.log" 2>&1; then
    verdict=passed
  else
    verdict=failed
  fi
  grep '^sdc_readback: \(PASS\|FAIL\)' "$work/$copy.log" || true
  if [ "$copy" = intact ] && [ $verdict = failed ]; then
    echo "check_sdc_readback: FAIL, the intact file does not read back ($work/$copy.log)"
    status=1
  elif [ "$copy" != intact ] && [ $verdict = passed ]; then
    echo "check_sdc_readback: FAIL, $copy.sdc read back without an error ($work/$copy.log)"
    status=1
  fi
done
if [ $status = 0 ]; then
  echo "check_sdc_readback: PASS, both broken copies were refused"
fi
exit $status
