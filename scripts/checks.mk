# Project checks beyond the sign-off command

CHECK_LEVELS = bank_group gossamer
FOUR_STATE_NETLIST ?=
FLAT_EXTRA_SDC ?=

# Flow variant of the top that the checks judge. The partition is read from base in every revision.
CHECK_VARIANT ?= base
export CHECK_VARIANT
flat_timing_dir = build/checks/flat_timing$(if $(filter-out base,$(CHECK_VARIANT)),/gossamer_$(CHECK_VARIANT))

.PHONY: check-faults-placed check-own check-own-eco check-four-state check-scan check-chains check-slvt check-floorplan-own check-skew \
  check-flat-timing check-faults

# every own check, each level
check-own:
	@status=0; \
	for target in check-four-state check-chains check-scan check-slvt check-floorplan-own check-skew \
	    check-flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# every own check of the ECO revision's top
check-own-eco:
	$(MAKE) --no-print-directory check-own CHECK_VARIANT=eco CHECK_LEVELS=gossamer

# Run the four-state simulation on the RTL, and on FOUR_STATE_NETLIST (final, synth or files) when given
check-four-state:
	scripts/four_state_sim.sh
	$(if $(FOUR_STATE_NETLIST),scripts/four_state_sim.sh --netlist $(FOUR_STATE_NETLIST))

check-scan:
	@status=0; for level in $(CHECK_LEVELS); do scripts/scan_shift_sim.sh $$level || status=1; done; exit $$status

check-chains:
	@status=0; for level in $(CHECK_LEVELS); do scripts/chain_check.sh $$level || status=1; done; exit $$status

check-slvt:
	@status=0; for level in $(CHECK_LEVELS); do scripts/slvt_share.sh $$level || status=1; done; exit $$status

check-floorplan-own:
	@status=0; for level in $(CHECK_LEVELS); do scripts/channel_check.sh $$level || status=1; done; exit $$status

check-skew:
	@status=0; for level in $(CHECK_LEVELS); do scripts/skew_report.sh $$level || status=1; done; exit $$status

# Time both levels flat, one mode and corner a session
check-flat-timing:
	@mkdir -p $(flat_timing_dir); \
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(if $(FLAT_EXTRA_SDC),FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC)) \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(flat_timing_dir)/$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    grep -E "^(flat_timing|FIGURE)|Error" $(flat_timing_dir)/$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# Show that each check fails on its own fault
check-faults:
	@mkdir -p build/checks/flat_timing; \
	status=0; \
	scripts/four_state_sim.sh --selftest || status=1; \
	scripts/chain_check.sh bank_group --selftest || status=1; \
	scripts/chain_check.sh gossamer --selftest || status=1; \
	scripts/scan_shift_sim.sh bank_group --selftest || status=1; \
	scripts/slvt_share.sh bank_group --selftest || status=1; \
	scripts/channel_check.sh bank_group --selftest || status=1; \
	scripts/skew_report.sh bank_group --selftest || status=1; \
	tests/faults/check_sdc_readback.sh || status=1; \
	echo "check-faults: flat timing on a missing partition netlist"; \
	if FLAT_PARTITION_RESULTS=build/checks/flat_timing/missing sta -no_init -no_splash -exit scripts/flat_timing.tcl; then \
	  echo "check-faults: FAIL, flat timing passed without its inputs"; status=1; \
	fi; \
	echo "check-faults: flat timing with tests/faults/flat_slow_partition.sdc"; \
	if FLAT_EXTRA_SDC=tests/faults/flat_slow_partition.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > build/checks/flat_timing/fault.log 2>&1; then \
	  echo "check-faults: FAIL, flat timing passed on a slow partition"; status=1; \
	elif grep -q "cannot run" build/checks/flat_timing/fault.log; then \
	  grep "cannot run" build/checks/flat_timing/fault.log; status=1; \
	else \
	  grep -E "^flat_timing" build/checks/flat_timing/fault.log; \
	fi; \
	echo "check-faults: flat timing with tests/faults/flat_bank_derate.sdc"; \
	if FLAT_EXTRA_SDC=tests/faults/flat_bank_derate.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > build/checks/flat_timing/fault_derate.log 2>&1; then \
	  echo "check-faults: FAIL, flat timing passed with the banks at 5%"; status=1; \
	elif ! grep -q "derated less" build/checks/flat_timing/fault_derate.log; then \
	  grep -E "^flat_timing" build/checks/flat_timing/fault_derate.log; \
	  echo "check-faults: FAIL, flat timing failed without reporting the banks' derate"; status=1; \
	else \
	  grep -E "^flat_timing: fakeram|derated less" build/checks/flat_timing/fault_derate.log; \
	fi; \
	if [ $$status = 0 ]; then echo "check-faults: PASS"; else echo "check-faults: FAIL"; fi; \
	exit $$status

# Show each own check failing on its fault, for those whose inputs exist once the partition is placed (CI)
.PHONY: check-faults-placed
check-faults-placed:
	@status=0; \
	scripts/four_state_sim.sh --selftest || status=1; \
	scripts/chain_check.sh bank_group --selftest || status=1; \
	scripts/scan_shift_sim.sh bank_group --selftest || status=1; \
	scripts/slvt_share.sh bank_group --selftest || status=1; \
	scripts/channel_check.sh bank_group --selftest || status=1; \
	if [ $$status = 0 ]; then echo "check-faults-placed: PASS"; else echo "check-faults-placed: FAIL"; fi; \
	exit $$status
