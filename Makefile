# ------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the redbox chip
# ------------------------------------------------------------------------------

include tools/tools.mk

SHELL         := /bin/bash
BUILD         := build
SIGNOFF       ?= signoff
CONFIG        := signoff/redbox.toml
THREADS       ?= 4
RTL           := $(sort $(wildcard rtl/*.v))

.PHONY: all ci bench mutants coverage function unit model synth floorplan place \
        check-floorplan check-floorplan-fault eqcheck early picture route signoff views clean

all: synth place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp changes only when the content of its inputs changes, so a fresh
# checkout with new file dates does not redo a stage whose inputs are the same.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: $(RTL) constraints/func.sdc constraints/shift.sdc $(SYNTH_SCRIPT) FORCE
	$(call stamp)

FORCE:

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)

unit:
	$(MAKE) -C tb/unit

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/redbox.v

$(BUILD)/synth/redbox.v: $(BUILD)/stamps/synth
	$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	@cat $(BUILD)/synth/cells.txt

clean:
	rm -rf $(BUILD)/*
