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
$(BUILD)/stamps/eco_synth: $(BUILD)/stamps/synth eco/rtl.patch FORCE
	$(call stamp)

$(ECO_BUILD)/synth/redbox.v: $(BUILD)/stamps/eco_synth | $(ECO_BUILD)/sources
	$(RUN_SYNTHESIS) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth.log 2>&1 || (tail -30 $(ECO_BUILD)/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/redbox.v

# ------------------------------------------------------------------------------
# Diff against the routed netlist of release 1.1
# ------------------------------------------------------------------------------

STD_LIBERTY := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_DIFF    := $(ECO_BUILD)/diff.txt

$(ECO_DIFF): $(ECO_BUILD)/synth/redbox.v $(FILLED) scripts/eco_diff.py
	$(CHECK_PYTHON) scripts/eco_diff.py $(ECO_BUILD)/synth/redbox.v $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/base/6_final.v \
	  --liberty $(STD_LIBERTY) --work $(ECO_BUILD)/diff --out $@

# The committed diff, from which the sign-off configuration's except list is
# written, must be the one that the build gives.
.PHONY: eco-diff
eco-diff: $(ECO_DIFF)
	@cmp -s $(ECO_DIFF) eco/diff.txt || { diff eco/diff.txt $(ECO_DIFF) | head -20; \
	  echo "eco-diff: eco/diff.txt differs from the diff that this build gives"; exit 1; }
	@echo "eco-diff: eco/diff.txt is the diff of this build"

# ------------------------------------------------------------------------------
# Layout of the patch on the routed database of release 1.1
# ------------------------------------------------------------------------------

BASE_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/base
ECO1_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/eco1
ECO_PLAN     := $(ECO_BUILD)/plan.txt
ECO1_FILLED  := $(ECO1_RESULTS)/6_final.filled
ECO_LAYOUT    = $(LAYOUT_FLOW) FLOW_VARIANT=eco1 ECO_DATABASE=$(CURDIR)/$(BASE_RESULTS)/6_final.odb \
                ECO_DIFF=$(CURDIR)/$(ECO_DIFF) ECO_PLAN=$(CURDIR)/$(ECO_PLAN)

# The flow's run target passes the script's output through tee, so each step
# is judged by what it wrote.
# The plan and the patch are made again only when the content of their
# inputs changes: the diff, release 1.1's layout (by the stamp of its inputs)
# and the scripts.
$(BUILD)/stamps/eco_plan: $(ECO_DIFF) $(BUILD)/stamps/finish flow/eco_patch.tcl flow/regions.txt FORCE
	$(call stamp)

$(ECO_PLAN): $(BUILD)/stamps/eco_plan
	rm -f $@
	$(ECO_LAYOUT) ECO_PLAN_ONLY=1 run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_plan > $(ECO_BUILD)/plan.log 2>&1
	@test -s $@ || { tail -20 $(ECO_BUILD)/plan.log; exit 1; }
	@grep "FLW-0911" $(ECO_BUILD)/plan.log

$(BUILD)/stamps/eco_layout: $(ECO_PLAN) $(BUILD)/stamps/finish flow/eco_patch.tcl flow/finish_fill.py FORCE
	$(call stamp)

.PHONY: eco-plan
eco-plan: $(ECO_PLAN)
	@cmp -s $(ECO_PLAN) eco/plan.txt || { diff eco/plan.txt $(ECO_PLAN) | head -20; \
	  echo "eco-plan: eco/plan.txt differs from the plan that this build gives"; exit 1; }
	@echo "eco-plan: eco/plan.txt is the plan of this build"

# The patch reads sign-off's parasitics of release 1.1's layout.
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
# ECO count
# ------------------------------------------------------------------------------

# Logic cells added and removed against twice the committed diff's, with
# sign-off's frozen figures beside them once its whole run has been made
ECO1_SIGNOFF := $(BUILD)/signoff/redbox-eco1
ECO_COUNT     = $(CHECK_PYTHON) scripts/eco_count.py $(BASE_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def

.PHONY: eco-count eco-count-fault
eco-count:
	$(call run_check,$(ECO_COUNT) --diff eco/diff.txt $(if $(wildcard $(ECO1_SIGNOFF)/report.json),--report $(ECO1_SIGNOFF)/report.json),$(CHECK_BUILD)/eco_count.log)

# A diff that keeps only its first ten gates sets targets that the layout
# is over.
eco-count-fault:
	@mkdir -p $(CASES)
	awk '$$1 != "add" || ++added <= 10' eco/diff.txt > $(CASES)/diff_short.txt
	@! cmp -s eco/diff.txt $(CASES)/diff_short.txt || { echo "the short diff case changed nothing"; exit 1; }
	$(call expect_fail,$(ECO_COUNT) --diff $(CASES)/diff_short.txt,eco_count,$(CASES)/eco_count.log)

# ------------------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------------------

# The project's checks and the views take the ECO's layout, its parasitics
# and its sign-off run. The floorplan and the scan chains are release 1.1's,
# which the ECO keeps, and the reset simulation takes the patched netlist.
ECO1_PARASITICS := $(BUILD)/signoff/eco1-parasitics
ECO_VARS := CONFIG=signoff/redbox-eco1.toml LAYOUT_RESULTS=$(ECO1_RESULTS) PARASITICS_RUN=$(ECO1_PARASITICS) \
            SIGNOFF_DIR=$(ECO1_SIGNOFF) CHECK_BUILD=$(BUILD)/checks-eco1 \
            FLOORPLAN_DEF=$(BASE_RESULTS)/2_4_floorplan_pdn.def SCAN_REPORT=$(BASE_RESULTS)/scan_chains.txt \
            XCHECK_NETLIST=$(ECO_BUILD)/synth/redbox.v

.PHONY: eco-except eco-checks
eco-except:
	$(call run_check,$(CHECK_PYTHON) scripts/eco_except.py eco/diff.txt eco/plan.txt --check signoff/redbox-eco1.toml,$(CHECK_BUILD)/eco_except.log)

eco-checks:
	$(MAKE) $(ECO_VARS) clock-check gate-check hold-check utilization-check scan-check placement-regions reset-xcheck

# Hand-off views of the release, the ECO's layout, and of release 1.1
.PHONY: views handoff views-1.1 handoff-1.1
views:
	$(MAKE) $(ECO_VARS) layout-views

handoff:
	$(MAKE) $(ECO_VARS) layout-handoff

views-1.1:
	$(MAKE) layout-views

handoff-1.1:
	$(MAKE) layout-handoff HANDOFF_DIR=handoff/release-1.1

# Sign-off in five steps, each run whatever the others gave: the ECO's diff,
# plan and except list against the committed ones; the ECO layout's
# parasitics; the project's checks and the views, with the views against
# release 1.1's; the whole sign-off run of redbox-eco1, which records its
# figures in runs/signoff.csv; and the checks that read that run, current
# density and the ECO count.
signoff: $(ECO1_FILLED)
	@mkdir -p $(dir $(FAILED_STEPS)) && rm -f $(FAILED_STEPS)
	$(MAKE) eco-diff eco-plan eco-except eco-except-fault || echo "eco diff" >> $(FAILED_STEPS)
	$(MAKE) $(ECO_VARS) parasitics
	$(MAKE) eco-checks || echo checks >> $(FAILED_STEPS)
	$(MAKE) views || echo views >> $(FAILED_STEPS)
	$(MAKE) eco-views-check eco-views-fault || echo "eco views" >> $(FAILED_STEPS)
	$(SIGNOFF) run signoff/redbox-eco1.toml --record --out $(ECO1_SIGNOFF) -j $(THREADS) || echo "whole run" >> $(FAILED_STEPS)
	$(MAKE) $(ECO_VARS) current-check || echo current-check >> $(FAILED_STEPS)
	$(MAKE) eco-count eco-count-fault || echo eco-count >> $(FAILED_STEPS)
	@if test -s $(FAILED_STEPS); then echo "signoff: failed in" $$(paste -sd, $(FAILED_STEPS)); exit 1; fi

# The bench of the patched RTL, which CI runs beside release 1.1's
.PHONY: eco-bench
eco-bench: $(ECO_BUILD)/sources
	$(SIGNOFF) run signoff/redbox-eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco-bench -j $(THREADS)

# A configuration whose except list has lost its last name must fail.
.PHONY: eco-except-fault
eco-except-fault:
	@mkdir -p $(CASES)
	awk '/^except = \[/ { inside = 1 } inside && /^    "/ { last = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' signoff/redbox-eco1.toml > $(CASES)/except_short.toml
	@! cmp -s signoff/redbox-eco1.toml $(CASES)/except_short.toml || { echo "the short except case changed nothing"; exit 1; }
	$(call expect_fail,$(CHECK_PYTHON) scripts/eco_except.py eco/diff.txt eco/plan.txt --check $(CASES)/except_short.toml,eco_except,$(CASES)/eco_except.log)

# Equivalence of the ECO's routed netlist with the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO1_FILLED)
	$(RUN_EQUIVALENCE) $(ECO1_RESULTS)/6_final.v $(BUILD)/equivalence/eco1 $(ECO_BUILD)/synth/hints $(ECO_RTL)

# Hand-off views of the ECO against release 1.1's, and its fault case: a
# copy of release 1.1's views whose scan chains have lost their last line
.PHONY: eco-views-check eco-views-fault
eco-views-check:
	$(call run_check,$(CHECK_PYTHON) scripts/eco_views.py handoff/release-1.1 $(VIEWS),$(CHECK_BUILD)/eco_views.log)

eco-views-fault:
	@mkdir -p $(CASES)/views_short
	cp handoff/release-1.1/* $(CASES)/views_short/
	sed -i '$$d' $(CASES)/views_short/redbox_scan_chains.txt
	$(call expect_fail,$(CHECK_PYTHON) scripts/eco_views.py handoff/release-1.1 $(CASES)/views_short,eco_views,$(CASES)/eco_views.log)

# Pictures of the ECO's layout with its gates marked: the chip, and the new
# gates of port A's parser with the cells around them
.PHONY: eco-picture
eco-picture: $(ECO1_FILLED)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO_BUILD)/layout.png \
	  $(CHECK_OPENROAD) -no_init -exit scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO1_RESULTS)/6_final.def PICTURE=$(ECO_BUILD)/layout_port_a.png \
	  AREA="440 1130 600 1210" MARK_UM=4 WIDTH=900 $(CHECK_OPENROAD) -no_init -exit scripts/eco_picture.tcl
