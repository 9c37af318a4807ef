# ------------------------------------------------------------------------------
# modes.tcl  Functional and shift modes at both corners
# ------------------------------------------------------------------------------

# Fitted wire values of every corner, which the flow's sessions read first
# through the platform's setRC.tcl (see the Makefile)
set ::layer_rc_file [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

# Repairs then see the shift mode beside the functional one, so that scan
# paths, which the functional mode holds off by case analysis, get their hold
# buffers too. The functional mode takes over the flow's scenes, and the shift
# mode gets two of its own.
proc load_modes { } {
  set ::clock_tree_built 1
  read_sdc -mode func  $::env(FUNCTIONAL_SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

  # The shift scenes take the fitted wire values of their corners too.
  source $::layer_rc_file

  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
