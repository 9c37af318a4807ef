# ------------------------------------------------------------------------------
# Makefile  Murphi models of the duplicate-discard engine
# ------------------------------------------------------------------------------

BUILD   := $(abspath $(CURDIR)/../build/engine/model)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS      := -O2 -mcx16

.PHONY: all protocol pipeline protocol-unchecked pipeline-unchecked pipeline-by-key clean

all: protocol pipeline protocol-unchecked pipeline-unchecked pipeline-by-key

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

$(BUILD)/protocol.m: protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/protocol-unchecked.m: protocol.m | $(BUILD)
	sed 's/^  INFLIGHT_CHECK : true;/  INFLIGHT_CHECK : false;/' $< > $@
	grep -q '^  INFLIGHT_CHECK : false;' $@

$(BUILD)/pipeline-unchecked.m: pipeline.m | $(BUILD)
	sed 's/^  INFLIGHT_CHECK : true;/  INFLIGHT_CHECK : false;/' $< > $@
	grep -q '^  INFLIGHT_CHECK : false;' $@

$(BUILD)/pipeline-by-key.m: pipeline.m | $(BUILD)
	sed 's/^  BY_BUCKET      : true;/  BY_BUCKET      : false;/' $< > $@
	grep -q '^  BY_BUCKET      : false;' $@

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs: the checked models must pass, the unchecked ones must fail
# ------------------------------------------------------------------------------

protocol pipeline: %: $(BUILD)/%.verifier
	$< > $(BUILD)/$@.log 2>&1 || (tail -40 $(BUILD)/$@.log; exit 1)
	grep -q 'No error found' $(BUILD)/$@.log
	tail -3 $(BUILD)/$@.log

protocol-unchecked pipeline-unchecked pipeline-by-key: %: $(BUILD)/%.verifier
	if $< > $(BUILD)/$@.log 2>&1; then echo "$@: no counterexample found"; exit 1; fi
	grep -q 'error trace for the error' $(BUILD)/$@.log
	grep -A2 'error trace for the error' $(BUILD)/$@.log | tail -1

clean:
	rm -rf $(BUILD)
