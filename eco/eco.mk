# ------------------------------------------------------------------------------
# eco.mk  Functional ECO on the routed database of the main line
# ------------------------------------------------------------------------------

# An ECO starts from a patch of rtl/ (ECO_PATCH, a unified diff for patch -p1)
# and from the routed database that make finish builds from the committed
# files. Release 1.2 was made this way on release 1.1's layout.
ECO_PATCH    ?=
ECO_BUILD    := $(BUILD)/eco
ECO_RTL      := $(addprefix $(ECO_BUILD)/,$(RTL))

define need_patch
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "$@: give ECO_PATCH, a patch of rtl/ for patch -p1"; exit 1; }
endef

# Patched copy
$(BUILD)/stamps/eco_sources: $(RTL) $(ECO_PATCH) FORCE
	$(need_patch)
	$(call stamp)

$(ECO_BUILD)/sources: $(BUILD)/stamps/eco_sources
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources

# Synthesis of the patched RTL with the main line's script and settings
$(BUILD)/stamps/eco_synth: $(BUILD)/stamps/synth $(ECO_PATCH) FORCE
	$(call stamp)

$(ECO_BUILD)/synth/redbox.v: $(BUILD)/stamps/eco_synth | $(ECO_BUILD)/sources
	$(RUN_SYNTHESIS) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/redbox.v

# ------------------------------------------------------------------------------
# Diff against the routed netlist
# ------------------------------------------------------------------------------

STD_LIBERTY := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_DIFF    := $(ECO_BUILD)/diff.txt

$(ECO_DIFF): $(ECO_BUILD)/synth/redbox.v $(FILLED) scripts/eco_diff.py
	$(CHECK_PYTHON) scripts/eco_diff.py $(ECO_BUILD)/synth/redbox.v $(LAYOUT_RESULTS)/6_final.v \
	  --liberty $(STD_LIBERTY) --work $(ECO_BUILD)/diff --out $@

.PHONY: eco-diff
eco-diff: $(ECO_DIFF)

# ------------------------------------------------------------------------------
# Placement plan and patch of the routed database
# ------------------------------------------------------------------------------

ECO1_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/eco1
ECO_PLAN     := $(ECO_BUILD)/plan.txt
ECO1_FILLED  := $(ECO1_RESULTS)/6_final.filled
ECO_LAYOUT    = $(LAYOUT_FLOW) FLOW_VARIANT=eco1 ECO_DATABASE=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.odb \
                ECO_DIFF=$(CURDIR)/$(ECO_DIFF) ECO_PLAN=$(CURDIR)/$(ECO_PLAN)

# The flow's run target passes the script's output through tee, so each step
# is judged by what it wrote.
$(BUILD)/stamps/eco_plan: $(ECO_DIFF) $(BUILD)/stamps/finish flow/eco_patch.tcl flow/regions.txt FORCE
	$(call stamp)

$(ECO_PLAN): $(BUILD)/stamps/eco_plan
	rm -f $@
	$(ECO_LAYOUT) ECO_PLAN_ONLY=1 run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_plan > $(ECO_BUILD)/plan.log 2>&1
	@test -s $@ || { tail -20 $(ECO_BUILD)/plan.log; exit 1; }
	@grep "FLW-0911" $(ECO_BUILD)/plan.log

.PHONY: eco-plan
eco-plan: $(ECO_PLAN)

$(BUILD)/stamps/eco_layout: $(ECO_PLAN) $(BUILD)/stamps/finish flow/eco_patch.tcl flow/finish_fill.py FORCE
	$(call stamp)

# The patch reads sign-off's parasitics of the start layout.
$(ECO1_FILLED): $(BUILD)/stamps/eco_layout
	@if test ! -f $(SPEF_slow) -o ! -f $(SPEF_fast) -o $(FILLED) -nt $(SPEF_slow) -o $(FILLED) -nt $(SPEF_fast); then \
	  $(MAKE) parasitics; fi
	rm -rf $(ECO1_RESULTS)
	$(ECO_LAYOUT) ECO_SPEF_SLOW=$(CURDIR)/$(SPEF_slow) ECO_SPEF_FAST=$(CURDIR)/$(SPEF_fast) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch > $(ECO_BUILD)/patch.log 2>&1
	@test -f $(ECO1_RESULTS)/6_1_fill.odb || { tail -30 $(ECO_BUILD)/patch.log; exit 1; }
	$(ECO_LAYOUT) do-6_report do-gds > $(ECO_BUILD)/report.log 2>&1 || { tail -30 $(ECO_BUILD)/report.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final_nofill.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/finish_fill.py \
	    -rd gds=$(CURDIR)/$(ECO1_RESULTS)/6_final.gds -rd keepout=$(CURDIR)/$(ECO1_RESULTS)/6_final_keepout.txt
	touch $@

.PHONY: eco-layout
eco-layout: $(ECO1_FILLED)

# ------------------------------------------------------------------------------
# Checks of an ECO
# ------------------------------------------------------------------------------

# Logic cells added and removed against twice the diff's, with the frozen
# figures of an ECO sign-off run beside them when ECO_REPORT names its
# report.json.
ECO_REPORT ?=
ECO_COUNT   = $(CHECK_PYTHON) scripts/eco_count.py $(LAYOUT_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def

.PHONY: eco-count eco-count-fault eco-except eco-views-check eco-views-fault eco-equivalence eco-picture
eco-count: $(ECO1_FILLED)
	$(call run_check,$(ECO_COUNT) --diff $(ECO_DIFF) $(if $(ECO_REPORT),--report $(ECO_REPORT)),$(CHECK_BUILD)/eco_count.log)

# A diff that keeps only its first ten gates sets targets that the layout
# is over.
eco-count-fault: $(ECO1_FILLED)
	@mkdir -p $(CASES)
	awk '$$1 != "add" || ++added <= 10' $(ECO_DIFF) > $(CASES)/diff_short.txt
	@! cmp -s $(ECO_DIFF) $(CASES)/diff_short.txt || { echo "the short diff case changed nothing"; exit 1; }
	$(call expect_fail,$(ECO_COUNT) --diff $(CASES)/diff_short.txt,eco_count,$(CASES)/eco_count.log)

# The except list of the ECO's [frozen] table, printed, or checked against
# the sign-off configuration that ECO_CONFIG names
ECO_CONFIG ?=
eco-except: $(ECO_PLAN)
	$(call run_check,$(CHECK_PYTHON) scripts/eco_except.py $(ECO_DIFF) $(ECO_PLAN) $(if $(ECO_CONFIG),--check $(ECO_CONFIG)),$(CHECK_BUILD)/eco_except.log)

# Hand-off views of an ECO's layout against the committed ones of its start
# layout, and the fault case: committed views whose scan chains have lost
# their last line
eco-views-check:
	$(call run_check,$(CHECK_PYTHON) scripts/eco_views.py handoff $(VIEWS),$(CHECK_BUILD)/eco_views.log)

eco-views-fault:
	@mkdir -p $(CASES)/views_short
	cp handoff/*.txt handoff/*.lef $(CASES)/views_short/
	sed -i '$$d' $(CASES)/views_short/redbox_scan_chains.txt
	$(call expect_fail,$(CHECK_PYTHON) scripts/eco_views.py handoff $(CASES)/views_short,eco_views,$(CASES)/eco_views.log)

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equivalence: $(ECO1_FILLED)
	$(RUN_EQUIVALENCE) $(ECO1_RESULTS)/6_final.v $(BUILD)/equivalence/eco1 $(ECO_BUILD)/synth/hints $(ECO_RTL)

# The ECO's layout with its gates marked
eco-picture: $(ECO1_FILLED)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO_BUILD)/layout.png \
	  $(CHECK_OPENROAD) -no_init -exit scripts/eco_picture.tcl
