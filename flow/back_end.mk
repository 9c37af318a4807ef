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
# Specification, section 11.6, from the comparison on release 2.0 with the
# endpoints of 1 ns or more of sign-off slack left out. The hold margin is
# raised by what the SRAM write-data inputs spent at the fast corner.
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.20

# Loads are kept 36% under their limit, and slews 20% under the design's
# 1.0 ns, because the estimate on global routes reads long nets' capacitance
# below sign-off's extraction.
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
