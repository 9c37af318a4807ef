# ------------------------------------------------------------------------------
# back_end.mk  Clock tree, repair, routing and finishing settings
# ------------------------------------------------------------------------------

BACK_END_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(BACK_END_DIR)))

# ==============================================================================
# Constraints
# ==============================================================================

# The flow drops SDC_FILE before the clock tree stage, so the repair scripts
# read the constraints under names of their own.
export FUNCTIONAL_SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE      ?= $(PROJECT_ROOT)/constraints/shift.sdc

# ==============================================================================
# Clock tree
# ==============================================================================

# Setup and hold are first repaired after the trees are built, with their
# latencies, by post_cts.tcl in both modes (the flow's own repair at this step
# is skipped, since it would run before the tree balance and in one mode).
# Setup buffering starts here: placement repairs design rules alone, because
# its estimate read setup 0.47 ns (func) and 1.23 ns (shift) and hold 0.33 ns
# worse than sign-off on layout H3 (runs/repair-margins-2.1.txt).
export PRE_CTS_TCL            = $(BACK_END_DIR)/cts_trunk.tcl
export POST_CTS_TCL           = $(BACK_END_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The fanout limit of 8 holds on clock nets too. Leaf-tree repeaters stand up
# to 500 um apart, since shorter spans only deepen the trees of the wide
# regions.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500

# ==============================================================================
# Timing repair
# ==============================================================================

# Margins against the repair's own estimates, whose wire values are fitted
# to sign-off's extraction (flow/layer_rc.tcl), set by the rule of the RedBox
# Specification, section 11.6, from the comparison on release 2.2's layout
# (I4, whose routed DEF is run I's), with endpoints of 1 ns or more of
# sign-off slack left out of the setup margin: the largest setup optimism,
# +0.227 ns at the clock tree step, plus a guard of 0.05 ns. The hold margin
# stays at 0.15 ns, raised in release 2.1 by what the SRAM write-data inputs
# spent at the fast corner in release 2.0 (their estimate read +0.120 ns
# where sign-off read +0.030 ns).
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.28

# Loads are kept 28% under their limit: the lowest load ratio on global
# routes of a net that sign-off loads to half its limit or more was 0.770 on
# I4, plus 5 points. Slews are kept 25% under the design's 1.0 ns by the same
# ratio, since a net's slew follows its load: the worst data net at sign-off
# read 1.000 ns on run I with 20%.
export CAP_MARGIN  = 28
export SLEW_MARGIN = 25

# ==============================================================================
# Routing
# ==============================================================================

# Fill cells without decap, which breaks Metal1 spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export PRE_GLOBAL_ROUTE_TCL  = $(BACK_END_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACK_END_DIR)/route_global_post.tcl

# The global-route repairs run in route_global_post.tcl, design rules with
# scan_en and test_mode free, then setup and hold, then the recovery, in place
# of the flow's own, which would repair design rules under the modes' case
# analysis and leave the trees of both inputs unjudged.
export SKIP_INCREMENTAL_REPAIR = 1

# ==============================================================================
# Recovery
# ==============================================================================

# After the global-route repairs the recovery (recover.tcl) removes buffers
# and sizes cells down where no path and no design rule needs them. It holds
# the clock network, the nets into SRAMs, the trees of scan_en and test_mode
# and every net whose global route is longer than 100 um: long links with
# setup slack to spare are held only by design rules, and would read about
# 8% over the 1.0 ns rule at sign-off if recovered down to the margins in use
# (design review X1). Each net that it changes keeps its slew and load under
# their limits times 0.713, the lowest ratio of estimated to extracted load
# on nets loaded at sign-off that the repair comparison has shown with the
# fitted wire values (layout H3 and run H, global routes,
# runs/repair-margins-2.1.txt). A round that breaks that on any net is taken
# back and run again with those nets held, at most three times.
export RECOVER_NET_MAX    = 100
export RECOVER_LOAD_RATIO = 0.713
export RECOVER_ROUNDS     = 3

# ==============================================================================
# Finishing
# ==============================================================================

# The fill of the GDS reads the keep-out from here.
export PRE_FINAL_REPORT_TCL = $(BACK_END_DIR)/finish_report.tcl
