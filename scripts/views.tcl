# ------------------------------------------------------------------------------
# views.tcl  Abstract and timing views for hand-off
# ------------------------------------------------------------------------------

# One corner and one mode a session: with several corners loaded, a timing
# model can take one corner's clock-to-output delays into another's view.
set with_timing [info exists ::env(LIBERTY_OUT)]

try {
  source [file join [file dirname [info script]] read_design.tcl]

  # LEF abstract
  if { [info exists ::env(LEF_OUT)] } {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    puts "wrote $::env(LEF_OUT)"
  }

  # Liberty model
  if { $with_timing } {
    set mode [file rootname [file tail $sdc_file]]
    write_timing_model -library_name redbox_${mode}_$corner -cell_name redbox $::env(LIBERTY_OUT)
    puts "wrote $::env(LIBERTY_OUT) for mode $mode at the $corner corner"
  }
} on error message {
  puts "views: $message"
  exit 1
}
