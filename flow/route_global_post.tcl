# ------------------------------------------------------------------------------
# route_global_post.tcl  The global-route estimate of every net, for the fit
# ------------------------------------------------------------------------------

# After the global-route repairs and the flow's last estimate, each net's
# wire and total capacitance are written at the slow and the fast corner, as
# the repair saw them. scripts/fit_check.py compares them with sign-off's
# extraction of the routed layout (RedBox Specification, section 11.8).
source [file join [file dirname [file normalize [info script]]] net_caps.tcl]

# ==============================================================================
# Design rules on the scan enable's tree
# ==============================================================================

# Both modes hold scan_en constant by case analysis (0 in func, 1 in shift),
# so the repairs skip the nets of its buffer tree, whose slew sign-off still
# reads: the first layout of release 2.1 left 1.83 ns on the wire to one scan
# output gate (run record "Release 2.1"). The design rules are repaired once
# more with scan_en free in both modes, the case analysis is set back, and the
# new buffers are legalized and routed.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -global_routing
repair_design_helper
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode func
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
