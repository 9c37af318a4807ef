# ------------------------------------------------------------------------------
# eco.mk  Release 1.2 functional ECO on the routed database of release 1.1
# ------------------------------------------------------------------------------

ECO_BUILD    := $(BUILD)/eco
ECO_RTL      := $(addprefix $(ECO_BUILD)/,$(RTL))
ECO_TB_FILES := $(shell find tb -type f | sort)

# Patched copies
# rtl/ and tb/ stay those of release 1.1. Their copies in the build folder
# take the ECO's patches.
$(BUILD)/stamps/eco_sources: $(RTL) $(ECO_TB_FILES) eco/rtl.patch eco/tb.patch FORCE
	$(call stamp)

$(ECO_BUILD)/sources: $(BUILD)/stamps/eco_sources
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources

# Synthesis of the patched RTL with release 1.1's script and settings
$(BUILD)/stamps/eco_synth: $(BUILD)/stamps/eco_sources $(BUILD)/stamps/synth FORCE
	$(call stamp)

$(ECO_BUILD)/synth/redbox.v: $(BUILD)/stamps/eco_synth $(ECO_BUILD)/sources
	$(RUN_SYNTHESIS) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/redbox.v
