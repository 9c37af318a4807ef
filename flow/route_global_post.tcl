# ------------------------------------------------------------------------------
# route_global_post.tcl  The global-route estimate of every net, for the fit
# ------------------------------------------------------------------------------

# After the global-route repairs and the flow's last estimate, each net's
# wire and total capacitance are written at the slow and the fast corner, as
# the repair saw them. scripts/fit_check.py compares them with sign-off's
# extraction of the routed layout (RedBox Specification, section 11.8).
source [file join [file dirname [file normalize [info script]]] net_caps.tcl]

proc net_caps_cell_lib { variable } {
  set found [lsearch -all -inline -glob $::env($variable) *sg13g2_stdcell_*.lib]
  if { [llength $found] != 1 } {
    error "route_global_post: $variable names [llength $found] standard-cell Liberty files"
  }
  return [lindex $found 0]
}

write_net_caps $::env(REPORTS_DIR)/5_1_grt_net_caps.tsv {slow fast} \
  [list slow [net_caps_cell_lib SLOW_LIB_FILES] fast [net_caps_cell_lib FAST_LIB_FILES]]
