# Gossamer-SAR build

SHELL := /bin/bash
NUM_CORES ?= 8
FLOW_CORES ?= 4

.PHONY: all lint bench trace model ci early signoff views clean

all: lint bench

include flow/flow.mk
include scripts/checks.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module gossamer \
	  rtl/gossamer_pkg.sv $(filter-out rtl/gossamer_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/*.sv

# Run the bench through signoff
bench:
	signoff run signoff/gossamer.toml --only lock,design,bench --out build/signoff/bench-gossamer

# Compare the restructured loop with the reference loop
trace:
	scripts/trace_compare.sh

# ECO revision: the base sources with eco/late_change.patch applied, in build/eco
.PHONY: eco-rtl eco-bench

eco-rtl:
	scripts/eco_copy.sh

# Run the ECO revision's bench, then compare its loop with its own reference loop
eco-bench: eco-rtl
	signoff run signoff/gossamer_eco.toml --only lock,design,bench --out build/signoff/eco-bench
	build/eco/scripts/trace_compare.sh --out trace

# Check the Murphi models (outside CI)
model:
	$(MAKE) -C model

# Continuous integration
ci:
	scripts/ci.sh

# Full sign-off of every level, from a clean checkout
signoff: bank_group-abstract gossamer-final gossamer-eco
	scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff build/tb build/model build/views

# Hand-off views of each revision, written from the databases that the flow and sign-off left. The target starts no
# flow stage, and a revision whose sources are missing fails without stopping the other.
REVISIONS ?= base eco
views:
	@status=0; \
	for revision in $(REVISIONS); do \
	  scripts/views.sh $$revision || status=1; \
	done; \
	exit $$status

# Synthesize the top with the partition as a black box, for the early check in CI
early_sources = $(addprefix rtl/,$(gossamer_sources)) rtl/bank_group.sv $(wildcard rtl/bank_*.sv) rtl/sram_256x128.sv
early_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
early_lefs = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
gossamer-synth-early:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=flow/gossamer/config.mk FLOW_VARIANT=early WORK_HOME=build/flow/gossamer-early \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(abspath $(early_sources))' SYNTH_BLACKBOXES=bank_group \
	  ADDITIONAL_LIBS='$(early_libs)' ADDITIONAL_LEFS='$(early_lefs)' \
	  do-yosys-canonicalize do-yosys

# Write the partition's IR feed points from the top's floorplan (signoff/bank_group_feed.toml is committed)
.PHONY: feed-points
feed-points: gossamer-floorplan
	FEED_TOP_DB=build/flow/gossamer/results/asap7/gossamer/base/2_floorplan.odb FEED_OUT=signoff/bank_group_feed.toml \
	  openroad -no_splash -exit scripts/feed_points.tcl
