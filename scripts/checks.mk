# ------------------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, and their fault cases
# ------------------------------------------------------------------------------

BUILD          ?= build
THREADS        ?= 4
CHECK_OPENROAD ?= openroad
CHECK_PYTHON   ?= python3
CHECK_STA      ?= sta
CHECK_BUILD    := $(BUILD)/checks
CASES          := $(CHECK_BUILD)/cases

LAYOUT_RESULTS ?= $(BUILD)/layout/results/ihp-sg13g2/redbox/base
CLOCK_DEF      ?= $(LAYOUT_RESULTS)/6_final.def
ROUTED_DEF     ?= $(LAYOUT_RESULTS)/6_final.def
FLOORPLAN_DEF  ?= $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def
FLOW_CORE_AREA ?= $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)
SCAN_NETLIST   ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_REPORT    ?= $(LAYOUT_RESULTS)/scan_chains.txt
IR_DIR         ?= $(SIGNOFF_DIR)/ir
SIGNOFF_DIR    ?= $(BUILD)/signoff/redbox
# The clock and gate checks time the layout with the parasitics of the
# extraction run that make signoff starts with (slow: maximum RC, fast:
# minimum RC). Extraction repeats exactly, so they differ from the whole
# run's only in their date line. The checks fail when those files are
# missing; estimates from placement serve only the cases.
PARASITICS_RUN ?= $(BUILD)/signoff/parasitics
SPEF_slow      ?= $(PARASITICS_RUN)/parasitics/slow_1p08V_125C.spef
SPEF_fast      ?= $(PARASITICS_RUN)/parasitics/fast_1p32V_m40C.spef
SPEF_typ       ?= $(PARASITICS_RUN)/parasitics/typ_1p20V_25C.spef
UTILIZATION    ?= 54
TOLERANCE      ?= 2

.PHONY: checks clock-check gate-check hold-check utilization-check current-check scan-check \
        slew-check check-cases check-faults

# A check passes when its script exits cleanly. The tool's own banner and
# info lines stay in the log.
define run_check
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -v -e '^\[' -e '^OpenROAD ' -e '^Features included' -e '^This program' -e '^Components of' $(2); \
	  exit $$status
endef

# A fault case passes when its check fails with its own FAIL line.
define expect_fail
	@mkdir -p $(dir $(3))
	@$(1) > $(3) 2>&1; status=$$?; \
	  grep -v -e '^\[' -e '^OpenROAD ' -e '^Features included' -e '^This program' -e '^Components of' $(3); \
	  test $$status -ne 0 && grep -q '^FAIL $(2): ' $(3) \
	  || { echo "fault case of $(2) was not caught"; exit 1; }
endef

checks: clock-check gate-check hold-check utilization-check current-check scan-check slew-check

# ------------------------------------------------------------------------------
# Checks on the layout
# ------------------------------------------------------------------------------

clock-check:
	$(call run_check,DEF=$(CLOCK_DEF) SPEF=$(SPEF_slow) CORNER=slow $(CHECK_OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_tree.tcl,$(CHECK_BUILD)/clock_tree_slow.log)
	$(call run_check,DEF=$(CLOCK_DEF) SPEF=$(SPEF_fast) CORNER=fast $(CHECK_OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_tree.tcl,$(CHECK_BUILD)/clock_tree_fast.log)

gate-check:
	$(call run_check,DEF=$(CLOCK_DEF) SPEF=$(SPEF_slow) CORNER=slow $(CHECK_OPENROAD) -exit -no_init -threads $(THREADS) scripts/gate_coverage.tcl,$(CHECK_BUILD)/gate_coverage_slow.log)
	$(call run_check,DEF=$(CLOCK_DEF) SPEF=$(SPEF_fast) CORNER=fast $(CHECK_OPENROAD) -exit -no_init -threads $(THREADS) scripts/gate_coverage.tcl,$(CHECK_BUILD)/gate_coverage_fast.log)

hold-check:
	$(call run_check,DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) -exit -no_init scripts/hold_buffers.tcl,$(CHECK_BUILD)/hold_buffers.log)

utilization-check:
	$(call run_check,DEF=$(FLOORPLAN_DEF) CORE_AREA="$(FLOW_CORE_AREA)" UTILIZATION=$(UTILIZATION) TOLERANCE=$(TOLERANCE) $(CHECK_OPENROAD) -exit -no_init scripts/utilization.tcl,$(CHECK_BUILD)/utilization.log)

current-check:
	$(call run_check,$(CHECK_OPENROAD) -python -exit scripts/current_density.py $(ROUTED_DEF) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv,$(CHECK_BUILD)/current_density.log)

scan-check:
	$(call run_check,$(CHECK_PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_REPORT) --work $(CHECK_BUILD)/scan_shift,$(CHECK_BUILD)/scan_shift.log)

# Every data net at the design's 1.0 ns slew limit in both modes at every
# corner, with sign-off's parasitics. It stands in for the items of
# sign-off's electrical check that a pending row holds open, because
# sign-off judges the output pads' bond pads against the limit (RedBox
# Specification, section 11.7). Three sessions at a time.
SLEW_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(CHECK_BUILD)/slew/$(mode)_$(corner).txt))

$(CHECK_BUILD)/slew/%.txt: FORCE
	$(call run_check,DEF=$(ROUTED_DEF) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc SPEF=$(SPEF_$(word 2,$(subst _, ,$*))) \
	  CORNER=$(word 2,$(subst _, ,$*)) SLEW_OUT=$@ $(CHECK_OPENROAD) -exit -no_init scripts/slew_check.tcl,$(CHECK_BUILD)/slew/$*.log)

slew-check:
	@rm -rf $(CHECK_BUILD)/slew
	@$(MAKE) --no-print-directory -j 3 $(SLEW_SESSIONS)

# Unit cells inside their placement regions, with centroids, fill and reach.
# It fails when a unit has less than 85% of its cells inside its region.
# check-floorplan runs it on the placed layout.
REGIONS_TABLE  ?= flow/regions.txt
REGIONS_DEF    ?= $(ROUTED_DEF)

.PHONY: placement-regions
placement-regions:
	$(call run_check,DEF=$(REGIONS_DEF) REGIONS=$(REGIONS_TABLE) CORE_AREA="$(FLOW_CORE_AREA)" $(CHECK_OPENROAD) -exit -no_init scripts/placement_regions.tcl,$(CHECK_BUILD)/placement_regions_$(notdir $(basename $(REGIONS_DEF))).log)

# ------------------------------------------------------------------------------
# Own cases
# ------------------------------------------------------------------------------

PLACE_CASE := $(CHECK_OPENROAD) -exit -no_init tests/cases/place_case.tcl

$(CASES)/clock_good.def: tests/cases/clock_case_good.v tests/cases/place_case.tcl
	@mkdir -p $(CASES)
	CASE=$< OUT=$@ $(PLACE_CASE) > $(CASES)/clock_good.log 2>&1

$(CASES)/clock_bad.def: tests/cases/clock_case_bad.v tests/cases/place_case.tcl
	@mkdir -p $(CASES)
	CASE=$< OUT=$@ $(PLACE_CASE) > $(CASES)/clock_bad.log 2>&1

# Read flops one buffer earlier, so that the SRAM leads them by only about
# 10 ps at the fast corner
$(CASES)/clock_lead.def: tests/cases/clock_case_lead.v tests/cases/place_case.tcl
	@mkdir -p $(CASES)
	CASE=$< OUT=$@ $(PLACE_CASE) > $(CASES)/clock_lead.log 2>&1

# A large hold margin makes the resizer add far too many hold cells.
$(CASES)/hold_bad.def: tests/cases/clock_case_good.v tests/cases/place_case.tcl tests/cases/clock_case.sdc
	@mkdir -p $(CASES)
	CASE=$< OUT=$@ HOLD_MARGIN=1.5 $(PLACE_CASE) > $(CASES)/hold_bad.log 2>&1

# The same cells in a core sized for the target utilization
$(CASES)/utilization_good.def: tests/cases/clock_case_good.v tests/cases/place_case.tcl
	@mkdir -p $(CASES)
	CASE=$< OUT=$@ CORE_AREA="300 300 900 701.4" $(PLACE_CASE) > $(CASES)/utilization_good.log 2>&1

# A power grid and the solver's segment currents, and the same currents scaled
# a hundredfold
$(CASES)/power.def $(CASES)/ir/VDD.current.csv: tests/cases/clock_case_good.v tests/cases/place_case.tcl
	@mkdir -p $(CASES)/ir
	CASE=$< OUT=$(CASES)/power.def CURRENT_CSV=$(CASES)/ir/VDD.current.csv $(PLACE_CASE) > $(CASES)/power.log 2>&1

$(CASES)/ir_bad/VDD.current.csv: $(CASES)/ir/VDD.current.csv tests/cases/scale_currents.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) tests/cases/scale_currents.py $< $@ 100

CASE_INPUTS := $(CASES)/clock_good.def $(CASES)/clock_bad.def $(CASES)/clock_lead.def $(CASES)/hold_bad.def $(CASES)/utilization_good.def \
               $(CASES)/power.def $(CASES)/ir/VDD.current.csv $(CASES)/ir_bad/VDD.current.csv

# The placed layout already has its pad ring, bond pads and scan chains, so
# the pad order and scan chain views are tried on it, once as placed, once
# without the bond pad of scan_in2 and once with a chain cut at a lockup latch.
VIEW_CASE_DEF ?= $(LAYOUT_RESULTS)/3_5_place_dp.def

$(CASES)/no_bond_pad.def: $(VIEW_CASE_DEF) tests/cases/views_bad_input.tcl
	@mkdir -p $(CASES)
	tclsh tests/cases/views_bad_input.tcl bond $< $@

$(CASES)/cut_chain.def: $(VIEW_CASE_DEF) tests/cases/views_bad_input.tcl
	@mkdir -p $(CASES)
	tclsh tests/cases/views_bad_input.tcl chain $< $@

$(CASES)/no_supply_pin.def: $(VIEW_CASE_DEF) tests/cases/views_bad_input.tcl
	@mkdir -p $(CASES)
	tclsh tests/cases/views_bad_input.tcl supply $< $@

# The LEF abstract of the placed layout, as written and with the keep-out
# square opened; the first is the bad case of the LEF check.
$(CASES)/abstract.lef: $(VIEW_CASE_DEF) scripts/views.tcl
	@mkdir -p $(CASES)
	DEF=$< LEF_OUT=$@ $(CHECK_OPENROAD) -exit -no_init scripts/views.tcl > $(CASES)/abstract.log 2>&1 || { tail -5 $(CASES)/abstract.log; exit 1; }

$(CASES)/keepout.lef: $(CASES)/abstract.lef $(VIEW_CASE_DEF) scripts/lef_keepout.py
	$(CHECK_PYTHON) scripts/lef_keepout.py $< $(VIEW_CASE_DEF) --out $@

# Liberty views written from a small table of flat figures, and a copy of the
# latest view whose 10 pF clock-to-output delay of q is 20 ps too short.
$(CASES)/arcs_good/redbox_func_slow.lib: tests/cases/arcs_case.tsv scripts/write_liberty.py $(VIEW_CASE_DEF)
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/write_liberty.py $< --mode func --corner slow --delays max --def $(VIEW_CASE_DEF) --out $@
	$(CHECK_PYTHON) scripts/write_liberty.py $< --mode func --corner slow --delays min --def $(VIEW_CASE_DEF) \
	  --out $(dir $@)redbox_func_slow_min.lib

$(CASES)/arcs_bad/redbox_func_slow.lib: $(CASES)/arcs_good/redbox_func_slow.lib
	@mkdir -p $(dir $@)
	cp $(CASES)/arcs_good/redbox_func_slow_min.lib $(dir $@)
	sed 's/"5.17000, 6.70000, 7.55000"/"5.17000, 6.68000, 7.55000"/' $< > $@
	@! cmp -s $< $@ || { echo "the bad view case changed nothing"; exit 1; }

# Each pair of case views as the timer takes them
$(CASES)/arcs_%/timed_func_slow.tsv: $(CASES)/arcs_%/redbox_func_slow.lib scripts/time_views.tcl
	ARCS=tests/cases/arcs_case.tsv VIEW_MAX=$< VIEW_MIN=$(dir $<)redbox_func_slow_min.lib WORK=$(dir $<) TIMED_OUT=$@ \
	  $(CHECK_STA) -no_init -exit scripts/time_views.tcl > $(dir $<)timed.log 2>&1 || { tail -5 $(dir $<)timed.log; exit 1; }

# Port B's cells moved 1,200 um west of its region
$(CASES)/regions_moved.def: $(VIEW_CASE_DEF) tests/cases/regions_bad_input.tcl
	@mkdir -p $(CASES)
	tclsh tests/cases/regions_bad_input.tcl $< $@

VIEW_CASE_INPUTS := $(CASES)/regions_moved.def $(CASES)/no_bond_pad.def $(CASES)/cut_chain.def $(CASES)/no_supply_pin.def \
                    $(CASES)/abstract.lef $(CASES)/keepout.lef \
                    $(CASES)/arcs_good/timed_func_slow.tsv $(CASES)/arcs_bad/timed_func_slow.tsv

check-cases: $(CASE_INPUTS) $(VIEW_CASE_DEF) $(VIEW_CASE_INPUTS)
	$(call run_check,DEF=$(CASES)/clock_good.def SDC=tests/cases/clock_case.sdc CORNER=slow $(CHECK_OPENROAD) -exit -no_init scripts/clock_tree.tcl,$(CASES)/clock_tree_slow.log)
	$(call run_check,DEF=$(CASES)/clock_good.def SDC=tests/cases/clock_case.sdc CORNER=fast $(CHECK_OPENROAD) -exit -no_init scripts/clock_tree.tcl,$(CASES)/clock_tree_fast.log)
	$(call run_check,DEF=$(CASES)/clock_good.def SDC=tests/cases/clock_case.sdc CORNER=slow $(CHECK_OPENROAD) -exit -no_init scripts/gate_coverage.tcl,$(CASES)/gate_coverage.log)
	$(call run_check,DEF=$(CASES)/clock_good.def $(CHECK_OPENROAD) -exit -no_init scripts/hold_buffers.tcl,$(CASES)/hold_buffers.log)
	$(call run_check,DEF=$(CASES)/utilization_good.def CORE_AREA="300 300 900 701.4" $(CHECK_OPENROAD) -exit -no_init scripts/utilization.tcl,$(CASES)/utilization.log)
	$(call run_check,$(CHECK_OPENROAD) -python -exit scripts/current_density.py $(CASES)/power.def $(CASES)/ir/VDD.current.csv,$(CASES)/current_density.log)
	$(call run_check,$(CHECK_PYTHON) scripts/scan_shift.py tests/cases/scan_case_good.v --chains tests/cases/scan_case.chains --work $(CASES)/scan_good,$(CASES)/scan_shift.log)
	$(call run_check,DEF=$(VIEW_CASE_DEF) PADS_OUT=$(CASES)/pads.txt $(CHECK_OPENROAD) -exit -no_init scripts/pad_order.tcl,$(CASES)/pad_order.log)
	$(call run_check,DEF=$(VIEW_CASE_DEF) SDC=constraints/func.sdc CORNER=slow CHAINS_OUT=$(CASES)/scan_chains.txt $(CHECK_OPENROAD) -exit -no_init scripts/scan_chains.tcl,$(CASES)/scan_chains.log)
	$(call run_check,$(CHECK_PYTHON) scripts/check_lef.py $(CASES)/keepout.lef $(VIEW_CASE_DEF),$(CASES)/check_lef.log)
	$(call run_check,$(CHECK_PYTHON) scripts/compare_arcs.py --views $(CASES)/arcs_good --timed $(CASES)/arcs_good --out $(CASES)/arcs_good/arcs.txt tests/cases/arcs_case.tsv,$(CASES)/compare_arcs.log)
	$(call run_check,DEF=$(CASES)/clock_good.def SDC=tests/cases/clock_case.sdc CORNER=slow SLEW_LIMIT=1.2 SLEW_OUT=$(CASES)/slew_good.txt $(CHECK_OPENROAD) -exit -no_init scripts/slew_check.tcl,$(CASES)/slew_check.log)

check-faults: $(CASE_INPUTS) $(VIEW_CASE_INPUTS)
	$(call expect_fail,DEF=$(CASES)/clock_bad.def SDC=tests/cases/clock_case.sdc CORNER=slow $(CHECK_OPENROAD) -exit -no_init scripts/clock_tree.tcl,clock_tree,$(CASES)/clock_tree_fault.log)
	$(call expect_fail,DEF=$(CASES)/clock_lead.def SDC=tests/cases/clock_case.sdc CORNER=fast $(CHECK_OPENROAD) -exit -no_init scripts/clock_tree.tcl,clock_tree,$(CASES)/clock_lead_fault.log)
	$(call expect_fail,DEF=$(CASES)/clock_bad.def SDC=tests/cases/clock_case_bad.sdc CORNER=slow $(CHECK_OPENROAD) -exit -no_init scripts/gate_coverage.tcl,gate_coverage,$(CASES)/gate_coverage_fault.log)
	$(call expect_fail,DEF=$(CASES)/hold_bad.def $(CHECK_OPENROAD) -exit -no_init scripts/hold_buffers.tcl,hold_buffers,$(CASES)/hold_buffers_fault.log)
	$(call expect_fail,DEF=$(CASES)/clock_good.def CORE_AREA="300 300 1300 900" $(CHECK_OPENROAD) -exit -no_init scripts/utilization.tcl,utilization,$(CASES)/utilization_fault.log)
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/current_density.py $(CASES)/power.def $(CASES)/ir_bad/VDD.current.csv,current_density,$(CASES)/current_density_fault.log)
	$(call expect_fail,$(CHECK_PYTHON) scripts/scan_shift.py tests/cases/scan_case_bad.v --chains tests/cases/scan_case.chains --work $(CASES)/scan_bad,scan_shift,$(CASES)/scan_shift_fault.log)
	$(call expect_fail,DEF=$(CASES)/missing.def $(CHECK_OPENROAD) -exit -no_init scripts/hold_buffers.tcl,hold_buffers,$(CASES)/missing_input_fault.log)
	$(call expect_fail,DEF=$(CASES)/no_bond_pad.def PADS_OUT=$(CASES)/no_bond_pad.txt $(CHECK_OPENROAD) -exit -no_init scripts/pad_order.tcl,pad_order,$(CASES)/pad_order_fault.log)
	$(call expect_fail,DEF=$(CASES)/cut_chain.def SDC=constraints/func.sdc CORNER=slow CHAINS_OUT=$(CASES)/cut_chain.txt $(CHECK_OPENROAD) -exit -no_init scripts/scan_chains.tcl,scan_chains,$(CASES)/scan_chains_fault.log)
	$(call expect_fail,DEF=$(CASES)/no_supply_pin.def PADS_OUT=$(CASES)/no_supply_pin.txt $(CHECK_OPENROAD) -exit -no_init scripts/pad_order.tcl,pad_order,$(CASES)/pad_order_supply_fault.log)
	$(call expect_fail,$(CHECK_PYTHON) scripts/check_lef.py $(CASES)/abstract.lef $(VIEW_CASE_DEF),check_lef,$(CASES)/check_lef_fault.log)
	$(call expect_fail,DEF=$(CASES)/regions_moved.def REGIONS=$(REGIONS_TABLE) CORE_AREA="$(FLOW_CORE_AREA)" $(CHECK_OPENROAD) -exit -no_init scripts/placement_regions.tcl,placement_regions,$(CASES)/placement_regions_fault.log)
	$(call expect_fail,$(CHECK_PYTHON) scripts/compare_arcs.py --views $(CASES)/arcs_bad --timed $(CASES)/arcs_bad --out $(CASES)/arcs_bad/arcs.txt tests/cases/arcs_case.tsv,compare_arcs,$(CASES)/compare_arcs_fault.log)
	$(call expect_fail,DEF=$(CASES)/clock_good.def SDC=tests/cases/clock_case.sdc CORNER=slow SLEW_LIMIT=0.02 SLEW_OUT=$(CASES)/slew_bad.txt $(CHECK_OPENROAD) -exit -no_init scripts/slew_check.tcl,slew_check,$(CASES)/slew_check_fault.log)
