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

# Check the Murphi models (outside CI)
model:
	$(MAKE) -C model

# Continuous integration
ci:
	scripts/ci.sh

# Full sign-off of every level, from a clean checkout
signoff: gossamer-final
	scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff build/tb build/model
