# ------------------------------------------------------------------------------
# repair_compare.mk  Repair estimates of each stage against sign-off
# ------------------------------------------------------------------------------

BUILD          ?= build
THREADS        ?= 4
CHECK_OPENROAD ?= openroad
CHECK_PYTHON   ?= python3
LAYOUT_RESULTS ?= $(BUILD)/layout/results/ihp-sg13g2/redbox/base
PARASITICS_RUN ?= $(BUILD)/signoff/parasitics
SPEF_slow      ?= $(PARASITICS_RUN)/parasitics/slow_1p08V_125C.spef
SPEF_fast      ?= $(PARASITICS_RUN)/parasitics/fast_1p32V_m40C.spef

REPAIR_WORK    ?= $(BUILD)/repair_compare
REPAIR_TABLE   ?= $(REPAIR_WORK)/repair_margins.txt
REPAIR_SESSION  = $(CHECK_OPENROAD) -exit -no_init -threads 1 scripts/stage_timing.tcl

.PHONY: repair-compare repair-cells repair-trace

# ==============================================================================
# Stages
# ==============================================================================

# Each stage is timed as its repair saw it. Placement has ideal clocks, and
# routing is timed with the flow's own extraction.
STAGE_DEF_place   = $(LAYOUT_RESULTS)/3_5_place_dp.def
STAGE_DEF_cts     = $(LAYOUT_RESULTS)/4_1_cts.def
STAGE_DEF_grt     = $(LAYOUT_RESULTS)/5_1_grt.def
STAGE_DEF_route   = $(LAYOUT_RESULTS)/6_final.def
STAGE_DEF_signoff = $(LAYOUT_RESULTS)/6_final.def

STAGE_RC_place    = PARASITICS=placement CLOCKS=ideal
STAGE_RC_cts      = PARASITICS=placement CLOCKS=propagated
STAGE_RC_grt      = PARASITICS=global_route CLOCKS=propagated
STAGE_RC_route    = PARASITICS=extracted CLOCKS=propagated SPEF=$(LAYOUT_RESULTS)/6_final.spef
STAGE_RC_signoff  = PARASITICS=extracted CLOCKS=propagated SPEF=$(SPEF_$(call stage_word,3,$*))

REPAIR_STEPS    := place cts grt route signoff
REPAIR_SESSIONS := $(foreach step,$(REPAIR_STEPS),$(foreach mode,func shift,$(foreach corner,slow fast,$(step)_$(mode)_$(corner))))
REPAIR_INPUTS   := $(sort $(foreach step,$(REPAIR_STEPS),$(STAGE_DEF_$(step)))) $(LAYOUT_RESULTS)/6_final.spef \
                   $(SPEF_slow) $(SPEF_fast) constraints/func.sdc constraints/shift.sdc \
                   $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(PARASITICS_RUN)/timing/$(mode)/$(corner)/sta.tsv))

# ==============================================================================
# Sessions and table
# ==============================================================================

# One session a step, mode and corner, four at a time with one thread each.
# Sign-off's parasitics are those of the session's corner.
stage_word = $(word $(1),$(subst _, ,$(2)))

$(REPAIR_WORK)/%.tsv:
	@mkdir -p $(REPAIR_WORK)
	@env $(STAGE_RC_$(call stage_word,1,$*)) \
	  DEF=$(STAGE_DEF_$(call stage_word,1,$*)) SDC=constraints/$(call stage_word,2,$*).sdc \
	  CORNER=$(call stage_word,3,$*) TIMING_OUT=$@.part \
	  $(REPAIR_SESSION) > $(REPAIR_WORK)/$*.log 2>&1 \
	  || { tail -5 $(REPAIR_WORK)/$*.log; echo "repair-compare: session $* failed"; exit 1; }
	@mv $@.part $@ && echo "timed $*"

repair-compare:
	@missing=0; for file in $(REPAIR_INPUTS); do \
	  test -s $$file || { echo "repair-compare: missing $$file"; missing=1; }; \
	done; test $$missing -eq 0
	rm -rf $(REPAIR_WORK) && mkdir -p $(REPAIR_WORK)
	$(MAKE) --no-print-directory -j $(THREADS) $(addprefix $(REPAIR_WORK)/,$(addsuffix .tsv,$(REPAIR_SESSIONS)))
	$(CHECK_PYTHON) scripts/repair_compare.py --work $(REPAIR_WORK) --signoff-timing $(PARASITICS_RUN)/timing \
	  --layout $(LAYOUT_RESULTS) --out $(REPAIR_TABLE)

# Repair buffers and hold cells of the routed layout
repair-cells:
	@mkdir -p $(REPAIR_WORK)
	@test -s $(LAYOUT_RESULTS)/6_final.def || { echo "repair-cells: missing $(LAYOUT_RESULTS)/6_final.def"; exit 1; }
	DEF=$(LAYOUT_RESULTS)/6_final.def $(CHECK_OPENROAD) -exit -no_init scripts/repair_cells.tcl \
	  > $(REPAIR_WORK)/repair_cells.log 2>&1 || { tail -5 $(REPAIR_WORK)/repair_cells.log; exit 1; }
	@sed -n '/^repair cells/,/^PASS/p' $(REPAIR_WORK)/repair_cells.log

# Each repair buffer and hold cell traced to the step that inserted it, with
# its sign-off slack, slew and load (RedBox Specification, section 11.9).
LAYOUT_LOGS ?= $(BUILD)/layout/logs/ihp-sg13g2/redbox/base
TRACE_TABLE ?= $(REPAIR_WORK)/repair_trace.txt
TRACE_CELLS ?= $(REPAIR_WORK)/repair_trace_cells.tsv

repair-trace:
	$(CHECK_PYTHON) scripts/repair_trace.py --results $(LAYOUT_RESULTS) --logs $(LAYOUT_LOGS) \
	  --signoff-parasitics $(PARASITICS_RUN)/parasitics --work $(REPAIR_WORK)/trace \
	  --out $(TRACE_TABLE) --cells $(TRACE_CELLS) --jobs $(THREADS) --openroad $(CHECK_OPENROAD)

# ==============================================================================
# Fitted wire values against sign-off
# ==============================================================================

# The flow's global-route estimate of each net, at slow and fast, against
# sign-off's extraction of the routed layout (RedBox Specification, section
# 11.8). Its fault cases: the same estimate with every wire read at half its
# value, which misses the targets, and a file cut short, which cannot be read.
FIT_CAPS  ?= $(BUILD)/layout/reports/ihp-sg13g2/redbox/base/5_1_grt_net_caps.tsv
FIT_TABLE ?= $(REPAIR_WORK)/fit_check.txt
FIT_CHECK  = $(CHECK_PYTHON) scripts/fit_check.py --def $(LAYOUT_RESULTS)/6_final.def --rc flow/layer_rc.tcl \
             --spef slow=$(SPEF_slow) --spef fast=$(SPEF_fast)

.PHONY: fit-check fit-check-fault

fit-check:
	$(FIT_CHECK) --caps $(FIT_CAPS) --out $(FIT_TABLE)

fit-check-fault:
	@mkdir -p $(REPAIR_WORK)/fit_cases
	awk -F'\t' 'BEGIN { OFS = "\t" } /^#/ { print; next } { $$4 = $$4 / 2; $$7 = $$7 / 2; print }' \
	  $(FIT_CAPS) > $(REPAIR_WORK)/fit_cases/half.tsv
	$(FIT_CHECK) --caps $(REPAIR_WORK)/fit_cases/half.tsv --out $(REPAIR_WORK)/fit_cases/half.txt \
	  > $(REPAIR_WORK)/fit_cases/half.log 2>&1; test $$? -eq 1
	grep -q '^FAIL fit_check: unmet: slow median' $(REPAIR_WORK)/fit_cases/half.log
	head -c 4000 $(FIT_CAPS) > $(REPAIR_WORK)/fit_cases/cut.tsv
	$(FIT_CHECK) --caps $(REPAIR_WORK)/fit_cases/cut.tsv --out $(REPAIR_WORK)/fit_cases/cut.txt \
	  > $(REPAIR_WORK)/fit_cases/cut.log 2>&1; test $$? -eq 1
	grep -q '^FAIL fit_check: .*unparsed line' $(REPAIR_WORK)/fit_cases/cut.log
	@echo "PASS fit-check-fault: both fault cases fail"
