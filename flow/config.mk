# ------------------------------------------------------------------------------
# config.mk  Flow settings of the redbox chip
# ------------------------------------------------------------------------------

LAYOUT_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))
PDK_ROOT    ?= /opt/pdk

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = redbox
export DESIGN_NICKNAME = redbox
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 4

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# The flow drops SDC_FILE in later stages, so hooks read this name instead.
export FUNCTIONAL_SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# The layout starts from the synthesized netlist, never from the flow's own
# synthesis.
ifeq ($(strip $(SYNTH_NETLIST_FILES)),)
  $(error SYNTH_NETLIST_FILES must name the synthesized netlist)
endif
export SYNTH_NETLIST_FILES

# ==============================================================================
# Libraries
# ==============================================================================

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist \
           RM_IHPSG13_1P_512x32_c2_bm_bist \
           RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# DEF beside every stage database
export PLATFORM_TCL = $(LAYOUT_DIR)/stage.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline frozen with the RTL. The floorplan holds 1,895,264 um2 of cells
# (scan flops in) and SRAMs; 54% of the core less the 300 um keep-out asks
# for 3,599,748 um2 of core. The height stays at 424 rows (1,602.72 um), so
# the core is 4,679 sites (2,245.92 um) wide and starts at 54.00%. The die is
# 360 um larger a side for the pad ring, bond pads and seal ring.
export DIE_AREA  = 0 0 2965.92 2320.92
export CORE_AREA = 360.00 359.10 2605.92 1961.82

export FOOTPRINT_TCL      = $(LAYOUT_DIR)/pad.tcl
export MAKE_TRACKS        = $(LAYOUT_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(LAYOUT_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl

# Pads drive the ports, so the flow adds no port buffers.
export DONT_BUFFER_PORTS = 1

# The floorplan's timing repair is dropped: it timed a netlist without wires
# at the setup margin and, although asked only to unbuffer, size up and swap,
# inserted 1,068 buffers and resized 254 cells in release 2.1 (run H: 281 of
# its inverter pairs and all its sizing stood at sign-off, every one on paths
# with 1 ns or more of setup slack; runs/repair-trace-2.1.txt). Synthesis'
# buffers are removed instead, as the timing-driven placement would remove
# them anyway.
export REMOVE_ABC_BUFFERS = 1

# ==============================================================================
# Macros, scan and grid
# ==============================================================================

export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 40 40

export PRE_PDN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export PDN_TCL     = $(LAYOUT_DIR)/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

# The timing-driven placement weighs its nets by a virtual repair of design
# rules and setup, made on unfinished placements without the project's
# margins, and keeps none of it (keep below an overflow of 0, which it never
# reaches): in release 2.1 it kept 4,732 of the 6,651 repair buffers, all on
# paths with 1 ns or more of setup slack at sign-off (run H,
# runs/repair-trace-2.1.txt). Design rules are repaired after placement, setup
# from the clock tree on.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Each logic unit is held in its region from global to detailed placement.
export PRE_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/regions_release.tcl

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

include $(LAYOUT_DIR)/back_end.mk
