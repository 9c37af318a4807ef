# ------------------------------------------------------------------------------
# route_global_post.tcl  Repairs, recovery and every net's estimate on global routes
# ------------------------------------------------------------------------------

# After the global-route repairs and the flow's last estimate, each net's
# wire and total capacitance are written at the slow and the fast corner, as
# the repair saw them. scripts/fit_check.py compares them with sign-off's
# extraction of the routed layout (RedBox Specification, section 11.8).
source [file join [file dirname [file normalize [info script]]] net_caps.tcl]

# ==============================================================================
# Repairs on global routes
# ==============================================================================

# The flow's own global-route repairs are skipped (SKIP_INCREMENTAL_REPAIR)
# and made here, so that each runs as the plan asks (RedBox Specification,
# section 11.9).
#
# Design rules first, with scan_en and test_mode free in both modes. Both
# modes hold them constant by case analysis (0 in func, 1 in shift), so a
# repair under the modes skips the nets of their buffer trees, whose slew
# sign-off still reads: the first layout of release 2.1 left 1.83 ns on the
# wire to one scan output gate (run record "Release 2.1"). The case analysis is
# set back afterwards.
proc route_global_free_modes { } {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  set_mode func
}

proc route_global_hold_modes { } {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
    set_case_analysis $value [get_ports test_mode]
  }
  set_mode func
}

global_route -start_incremental
route_global_free_modes
estimate_parasitics -global_routing
repair_design_helper
route_global_hold_modes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup and hold on global routes, in both modes at both corners, to the
# margins of the specification's rule (flow/back_end.mk). The clock tree
# repair has already met them on placement estimates; this repair takes up
# what the routes add.
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Design rules once more, since the timing repair keeps no slew margin: on
# the first layout of release 2.2 (I1) a hold cell that it put on a net left
# 1.040 ns on its input at sign-off (hold53535/A, slow corner).
global_route -start_incremental
route_global_free_modes
repair_design_helper
route_global_hold_modes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Recovery of what no path and no design rule needs (flow/recover.tcl)
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] recover.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ==============================================================================
# Estimate of every net
# ==============================================================================

proc net_caps_cell_lib { variable } {
  set found [lsearch -all -inline -glob $::env($variable) *sg13g2_stdcell_*.lib]
  if { [llength $found] != 1 } {
    error "route_global_post: $variable names [llength $found] standard-cell Liberty files"
  }
  return [lindex $found 0]
}

write_net_caps $::env(REPORTS_DIR)/5_1_grt_net_caps.tsv {slow fast} \
  [list slow [net_caps_cell_lib SLOW_LIB_FILES] fast [net_caps_cell_lib FAST_LIB_FILES]]
