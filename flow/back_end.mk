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
# Specification, section 11.6, from the comparisons on the trial layouts of
# release 2.1, with endpoints of 1 ns or more of sign-off slack left out of
# the setup margin: the largest setup optimism, +0.185 ns at the clock tree
# step (layout H2), plus a guard of 0.05 ns. The hold margin is raised from
# 0.1 ns by what the SRAM write-data inputs spent at the fast corner in
# release 2.0 (their estimate read +0.120 ns where sign-off read +0.030 ns).
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.24

# Loads are kept 24% under their limit: the lowest load ratio on global
# routes of a net that sign-off loads to half its limit or more was 0.811
# (layout H1), plus 5 points. Slews are kept 20% under the design's 1.0 ns
# for the same reason, since a net's slew follows its load.
export CAP_MARGIN  = 24
export SLEW_MARGIN = 20

# ==============================================================================
# Routing
# ==============================================================================

# Fill cells without decap, which breaks Metal1 spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export PRE_GLOBAL_ROUTE_TCL  = $(BACK_END_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACK_END_DIR)/route_global_post.tcl

# ==============================================================================
# Finishing
# ==============================================================================

# The fill of the GDS reads the keep-out from here.
export PRE_FINAL_REPORT_TCL = $(BACK_END_DIR)/finish_report.tcl
