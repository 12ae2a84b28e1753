# Protocol models

MODELS := fabric_link grant_pipeline
BUILD := $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT := 300

# decisions of the fabric link model and of the pipeline model
FABRIC_RULES := CREDIT_ON_PIN EGRESS_COUNTS_IN_RESET UNROUTED_OWES_CREDIT \
	OWN_RESET_IN_COMBINED HANDSHAKE_WAITS_FOR_RING
PIPELINE_RULES := BANK_HOLD HOLD_NEEDS_WRITE_DATA ELEMENT_WRITE_BUSY_TWO

.PHONY: all counterexamples clean

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier with its time limit. A time-out fails like an error.
$(BUILD)/%.log: $(BUILD)/%
	@echo "model $*: checking"
	@timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -E "states,|error\(s\) found|No error found" $@.part; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status, see $@.part)"; exit 1; fi; \
	mv $@.part $@; echo "model $*: pass"

# Turn each decision off in turn and expect the verifier to fail.
counterexamples:
	@mkdir -p $(BUILD)/variants
	@for rule in $(FABRIC_RULES:%=fabric_link:%) $(PIPELINE_RULES:%=grant_pipeline:%); do \
	  model=$${rule%%:*}; name=$${rule#*:}; variant=$(BUILD)/variants/$$model-$$name; \
	  sed "s/^  $$name: true;/  $$name: false;/" $$model.m > $$variant.m; \
	  rumur --quiet --threads $(THREADS) --output $$variant.c $$variant.m || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$variant.log; then \
	    echo "$$model without $$name: $$(grep -m1 -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$model without $$name: FAIL, no counterexample (exit $$status)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
