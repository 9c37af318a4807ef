# ------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the redbox chip
# ------------------------------------------------------------------------------

SHELL         := /bin/bash
BUILD         := build
SIGNOFF       ?= signoff
CONFIG        := signoff/redbox.toml
THREADS       ?= 4
FLOW_HOME     ?= /opt/orfs/flow
RTL           := $(sort $(wildcard rtl/*.v))

include tools/tools.mk
include tools/reset_xcheck.mk
include scripts/checks.mk
include scripts/repair_compare.mk

.PHONY: all ci ci-function bench mutants coverage function unit model synth floorplan place groute equivalence-place \
        check-floorplan check-floorplan-fault equivalence early picture finish eco parasitics signoff views handoff clean \
        compare-layout

.DEFAULT_GOAL := all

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

$(BUILD)/stamps/synth: $(RTL) constraints/func.sdc constraints/shift.sdc constraints/synthesis.sdc tools/synth.tcl FORCE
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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

unit:
	$(MAKE) -C tb/unit config port_c ring_port engine

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/redbox.v

$(BUILD)/synth/redbox.v: $(BUILD)/stamps/synth
	$(RUN_SYNTHESIS) $(BUILD)/synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	@cat $(BUILD)/synth/cells.txt

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT_WORK := $(BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/base
PLACED_DEF  := $(LAYOUT_RESULTS)/3_5_place_dp.def
LAYOUT_TCL  := $(filter-out flow/eco.tcl flow/eco_patch.tcl,$(wildcard flow/*.tcl))

# The flow reads its wire values from the platform's setRC.tcl. It runs on a
# platform folder of links to the installed one, whose setRC.tcl reads the
# values fitted to sign-off's extraction (flow/layer_rc.tcl) in place of the
# platform's own.
FLOW_PLATFORM := $(BUILD)/platform/ihp-sg13g2

$(FLOW_PLATFORM)/setRC.tcl: flow/layer_rc.tcl
	rm -rf $(FLOW_PLATFORM) && mkdir -p $(FLOW_PLATFORM)
	for entry in $(FLOW_HOME)/platforms/ihp-sg13g2/*; do \
	  test "$$(basename $$entry)" = setRC.tcl || ln -s $$entry $(FLOW_PLATFORM)/ || exit 1; \
	done
	echo "source $(CURDIR)/flow/layer_rc.tcl" > $@

# The flow's own make runs one stage at a time; it fails on its SDC copies
# when run in parallel.
LAYOUT_FLOW  = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/redbox.v \
               PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) NUM_CORES=$(THREADS)

$(BUILD)/stamps/place: $(BUILD)/synth/redbox.v $(LAYOUT_TCL) flow/config.mk flow/regions.txt constraints/func.sdc FORCE
	$(call stamp)

floorplan: $(BUILD)/synth/redbox.v $(FLOW_PLATFORM)/setRC.tcl
	$(LAYOUT_FLOW) floorplan

place: $(PLACED_DEF)

$(PLACED_DEF): $(BUILD)/stamps/place | $(FLOW_PLATFORM)/setRC.tcl
	rm -rf $(LAYOUT_WORK)
	$(LAYOUT_FLOW) place

groute: $(PLACED_DEF) $(FLOW_PLATFORM)/setRC.tcl
	$(LAYOUT_FLOW) grt

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) placement-regions REGIONS_DEF=$(PLACED_DEF)

check-floorplan-fault: $(PLACED_DEF)
	tclsh tests/floorplan_bad_input.tcl $(PLACED_DEF) $(LAYOUT_WORK)/bad_floorplan.def
	DEF=$(LAYOUT_WORK)/bad_floorplan.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_WORK)/bad_floorplan.log 2>&1; test $$? -eq 1
	grep '^FAIL  macros ' $(LAYOUT_WORK)/bad_floorplan.log
	grep '^FAIL  keepout_signals ' $(LAYOUT_WORK)/bad_floorplan.log
	grep '^FAIL  supply_VDD ' $(LAYOUT_WORK)/bad_floorplan.log
	DEF=$(PLACED_DEF) CONFIG=tests/cases/floorplan_top_layer.mk openroad -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_WORK)/bad_config.log 2>&1; test $$? -eq 1
	grep '^FAIL  routing_layers ' $(LAYOUT_WORK)/bad_config.log

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) REGIONS=$(REGIONS_TABLE) PICTURE=$(LAYOUT_WORK)/layout.png openroad -no_init -exit scripts/layout_picture.tcl
	cp $(LAYOUT_WORK)/layout.png doc/layout.png

# Clock trees, repair, routing, GDS, seal ring and density fill
FINAL_GDS   := $(LAYOUT_RESULTS)/6_final.gds
FILLED      := $(LAYOUT_RESULTS)/6_final.filled
KLAYOUT_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout

$(BUILD)/stamps/finish: $(PLACED_DEF) $(LAYOUT_TCL) $(wildcard flow/*.mk) flow/finish_fill.py FORCE
	$(call stamp)

finish: $(FILLED)

$(FILLED): $(BUILD)/stamps/finish | $(FLOW_PLATFORM)/setRC.tcl
	$(LAYOUT_FLOW) finish
	cp $(FINAL_GDS) $(LAYOUT_RESULTS)/6_final_nofill.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/finish_fill.py \
	    -rd gds=$(CURDIR)/$(FINAL_GDS) -rd keepout=$(CURDIR)/$(LAYOUT_RESULTS)/6_final_keepout.txt
	touch $@

# Repair of what sign-off still fails, on the routed database with the whole
# sign-off run's parasitics, as the flow variant eco with its own GDS and fill
ECO_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/redbox/eco

eco: $(FLOW_PLATFORM)/setRC.tcl
	@test -f $(FILLED) || { echo "eco: run make finish and make signoff first"; exit 1; }
	@test -f $(SPEF_slow) -a -f $(SPEF_fast) || { echo "eco: run make signoff first"; exit 1; }
	$(LAYOUT_FLOW) FLOW_VARIANT=eco ECO_DATABASE=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.odb \
	    ECO_SPEF_SLOW=$(CURDIR)/$(SPEF_slow) ECO_SPEF_FAST=$(CURDIR)/$(SPEF_fast) \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/finish_fill.py \
	    -rd gds=$(CURDIR)/$(ECO_RESULTS)/6_final.gds -rd keepout=$(CURDIR)/$(ECO_RESULTS)/6_final_keepout.txt

# Parasitics of the routed layout, from a sign-off run of their own
parasitics:
	@test -f $(FILLED) || { echo "parasitics: run make finish first"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --only parasitics --out $(PARASITICS_RUN) -j $(THREADS)
	@test -f $(SPEF_slow) -a -f $(SPEF_fast) || { echo "parasitics: the run left no $(SPEF_slow) or $(SPEF_fast)"; exit 1; }

# Sign-off in four steps: the parasitics; the project's checks and the views
# from them; the whole sign-off run, whose rebuilt check compares the
# committed hand-off views with those just built, and which records its
# figures in runs/signoff.csv; and the current density check, which reads the
# whole run's IR results. Every step after the first runs whatever the others
# gave, and the target fails if one of them failed.
#
# make -n still runs every recipe line that names $(MAKE), so the whole run
# keeps a line of its own without it and a dry run only prints it.
FAILED_STEPS := $(BUILD)/signoff/failed_steps

signoff: $(FILLED)
	@mkdir -p $(dir $(FAILED_STEPS)) && rm -f $(FAILED_STEPS)
	$(MAKE) parasitics
	$(MAKE) clock-check gate-check hold-check utilization-check scan-check slew-check placement-regions reset-xcheck || echo checks >> $(FAILED_STEPS)
	$(MAKE) views || echo views >> $(FAILED_STEPS)
	$(SIGNOFF) run $(CONFIG) --record --out $(BUILD)/signoff/redbox -j $(THREADS) || echo "whole run" >> $(FAILED_STEPS)
	$(MAKE) current-check || echo current-check >> $(FAILED_STEPS)
	@if test -s $(FAILED_STEPS); then echo "signoff: failed in" $$(paste -sd, $(FAILED_STEPS)); exit 1; fi

# Hand-off views of the signed-off layout, from the parasitics of the
# extraction run, which is repeated first when its files are missing or older
# than the layout. Like eco, it takes the layout as it stands and never
# remakes it, so that the views stay those of the layout signed off. The
# SPEF views leave out the extraction date, so that a rebuild gives the same
# checksums.
VIEWS          := $(BUILD)/views
VIEW_WORK      := $(VIEWS)/work
VIEW_SESSION    = $(CHECK_OPENROAD) -exit -no_init -threads $(THREADS)
RELEASED_VIEWS := redbox.gds redbox.v redbox_supply.v redbox.lef \
                  redbox_func_slow.lib redbox_func_slow_min.lib redbox_func_fast.lib redbox_func_fast_min.lib \
                  redbox_shift_slow.lib redbox_shift_slow_min.lib redbox_shift_fast.lib redbox_shift_fast_min.lib \
                  redbox_slow.spef redbox_fast.spef func.sdc shift.sdc
HANDOFF_VIEWS  := redbox.lef redbox_pads.txt redbox_scan_chains.txt gate_arrivals.txt redbox_arcs.txt

# Output loads of the Liberty views' clock-to-output tables, in pF: board
# loads from 1 to 15 pF, with the constraints' 10 pF as a point of its own.
VIEW_LOADS     := 1 3 7 10 12 15

# A session's log is shown from its end when the session fails.
define view_session
	$(1) > $(VIEW_WORK)/$(2).log 2>&1 || { tail -5 $(VIEW_WORK)/$(2).log; exit 1; }
endef

views:
	@test -f $(FILLED) || { echo "views: run make finish first"; exit 1; }
	@if test ! -f $(SPEF_slow) -o ! -f $(SPEF_fast) -o $(FILLED) -nt $(SPEF_slow) -o $(FILLED) -nt $(SPEF_fast); then \
	  $(MAKE) parasitics; fi
	rm -rf $(VIEWS) && mkdir -p $(VIEW_WORK)
	cp $(FINAL_GDS) $(VIEWS)/redbox.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS)/redbox.v
	sed '1,10s/^\*DATE .*/*DATE ""/' $(SPEF_slow) > $(VIEWS)/redbox_slow.spef
	sed '1,10s/^\*DATE .*/*DATE ""/' $(SPEF_fast) > $(VIEWS)/redbox_fast.spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	$(call view_session,DEF=$(ROUTED_DEF) LEF_OUT=$(VIEW_WORK)/abstract.lef SUPPLY_NETLIST_OUT=$(VIEWS)/redbox_supply.v \
	  $(VIEW_SESSION) scripts/views.tcl,abstract)
	$(CHECK_PYTHON) scripts/lef_keepout.py $(VIEW_WORK)/abstract.lef $(ROUTED_DEF) --out $(VIEWS)/redbox.lef
	$(CHECK_PYTHON) scripts/check_lef.py $(VIEWS)/redbox.lef $(ROUTED_DEF)
	for mode in func shift; do for corner in slow fast; do \
	  spef=$(SPEF_slow); test $$corner = fast && spef=$(SPEF_fast); \
	  DEF=$(ROUTED_DEF) SDC=constraints/$$mode.sdc SPEF=$$spef CORNER=$$corner LOADS="$(VIEW_LOADS)" \
	    ARCS_OUT=$(VIEW_WORK)/arcs_$${mode}_$$corner.tsv \
	    $(VIEW_SESSION) scripts/port_arcs.tcl > $(VIEW_WORK)/arcs_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/arcs_$${mode}_$$corner.log; exit 1; }; \
	  $(CHECK_PYTHON) scripts/write_liberty.py $(VIEW_WORK)/arcs_$${mode}_$$corner.tsv --mode $$mode --corner $$corner \
	    --delays max --def $(ROUTED_DEF) --out $(VIEWS)/redbox_$${mode}_$$corner.lib || exit 1; \
	  $(CHECK_PYTHON) scripts/write_liberty.py $(VIEW_WORK)/arcs_$${mode}_$$corner.tsv --mode $$mode --corner $$corner \
	    --delays min --def $(ROUTED_DEF) --out $(VIEWS)/redbox_$${mode}_$${corner}_min.lib || exit 1; \
	done; done
	@for lib in $(filter %.lib,$(RELEASED_VIEWS)); do \
	  LIBERTY_FILES=$(VIEWS)/$$lib $(VIEW_SESSION) scripts/read_views.tcl > $(VIEW_WORK)/read_$$lib.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/read_$$lib.log; exit 1; }; \
	  if grep -E "WARNING|ERROR" $(VIEW_WORK)/read_$$lib.log; then echo "views: the timer warned on $$lib"; exit 1; fi; \
	  grep "^PASS read_views" $(VIEW_WORK)/read_$$lib.log; \
	done
	for mode in func shift; do for corner in slow fast; do \
	  ARCS=$(VIEW_WORK)/arcs_$${mode}_$$corner.tsv VIEW_MAX=$(VIEWS)/redbox_$${mode}_$$corner.lib \
	    VIEW_MIN=$(VIEWS)/redbox_$${mode}_$${corner}_min.lib WORK=$(VIEW_WORK) TIMED_OUT=$(VIEW_WORK)/timed_$${mode}_$$corner.tsv \
	    $(CHECK_STA) -no_init -exit scripts/time_views.tcl > $(VIEW_WORK)/timed_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/timed_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(CHECK_PYTHON) scripts/compare_arcs.py --views $(VIEWS) --timed $(VIEW_WORK) --out $(VIEWS)/redbox_arcs.txt \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_WORK)/arcs_$(mode)_$(corner).tsv))
	$(call view_session,DEF=$(ROUTED_DEF) PADS_OUT=$(VIEWS)/redbox_pads.txt $(VIEW_SESSION) scripts/pad_order.tcl,pad_order)
	$(call view_session,DEF=$(ROUTED_DEF) SDC=constraints/func.sdc CORNER=slow CHAINS_OUT=$(VIEWS)/redbox_scan_chains.txt \
	  $(VIEW_SESSION) scripts/scan_chains.tcl,scan_chains)
	for corner in slow fast; do \
	  spef=$(SPEF_slow); test $$corner = fast && spef=$(SPEF_fast); \
	  DEF=$(ROUTED_DEF) SDC=constraints/func.sdc SPEF=$$spef CORNER=$$corner GATES_OUT=$(VIEW_WORK)/gate_arrivals_$$corner.txt \
	    $(VIEW_SESSION) scripts/gate_arrivals.tcl > $(VIEW_WORK)/gate_arrivals_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/gate_arrivals_$$corner.log; exit 1; }; \
	done
	{ echo "# Generated by make views from the routed layout and its extracted parasitics; do not edit"; \
	  echo "# CORE_CLK arrival in ns after the core_clk pad pin, without the OCV derates"; \
	  printf "%-6s %-40s %8s\n" corner gate arrival; \
	  cat $(VIEW_WORK)/gate_arrivals_slow.txt $(VIEW_WORK)/gate_arrivals_fast.txt; } > $(VIEWS)/gate_arrivals.txt
	cd $(VIEWS) && sha256sum $(RELEASED_VIEWS) > SHA256SUMS
	cd $(VIEWS) && ls -l $(RELEASED_VIEWS) $(HANDOFF_VIEWS) SHA256SUMS

# Committed copies of the small views, renewed after a new layout. Sign-off's
# rebuilt check compares them with the views just built.
HANDOFF_DIR ?= handoff

handoff:
	@for view in $(HANDOFF_VIEWS); do \
	  test -f $(VIEWS)/$$view || { echo "handoff: no $(VIEWS)/$$view, run make views first"; exit 1; }; \
	  test ! $(FILLED) -nt $(VIEWS)/$$view || { echo "handoff: $(VIEWS)/$$view is older than the layout"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/

# The routed DEF against that of another build, such as release 1.0's from a
# checkout of its commit: components, nets, special nets, pins and blockages.
compare-layout:
	@test -n "$(REFERENCE_DEF)" || { echo "compare-layout: give REFERENCE_DEF, the other build's 6_final.def"; exit 1; }
	$(CHECK_PYTHON) scripts/compare_def.py $(REFERENCE_DEF) $(ROUTED_DEF) --out $(BUILD)/layout_compare.txt

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

equivalence: $(BUILD)/synth/redbox.v
	$(RUN_EQUIVALENCE) $(BUILD)/synth/redbox.v $(BUILD)/equivalence/synth $(BUILD)/synth/hints

equivalence-place: $(PLACED_DEF)
	$(RUN_EQUIVALENCE) $(LAYOUT_RESULTS)/3_5_place_dp.v $(BUILD)/equivalence/place $(BUILD)/synth/hints

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench with its coverage and mutants, the flow through global placement
# with the floorplan check, the equivalence proof of the placed netlist, the
# early sign-off of its constraints, and the project's checks on their bad
# cases.
ci:
	$(MAKE) -j2 ci-function place
	$(MAKE) unit
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) equivalence-place
	$(MAKE) early
	$(MAKE) check-faults
	$(MAKE) eco-views-fault

# The bench, coverage and mutants run beside the layout, on eight threads of
# their own, so that CI stays within 20 minutes.
ci-function:
	$(MAKE) function THREADS=8

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

include eco/eco.mk
