# ------------------------------------------------------------------------------
# finish_report.tcl  Final report modes and keep-out boxes for the fill
# ------------------------------------------------------------------------------

# Both modes

# The final report times the functional mode with its own constraint file and
# the shift mode with the shift file, as sign-off does.
source [file join [file dirname [info script]] modes.tcl]
load_modes

# Keep-out boxes

# The final DEF loses the routing obstructions, so those on Metal1, which mark
# the keep-out, are written out here. The fill of the GDS leaves them empty
# below TopMetal1.
set block [ord::get_db_block]

set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] != "Metal1" } {
    continue
  }
  lappend boxes [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set boxes [lsort -unique $boxes]

set keepout_file [open $::env(RESULTS_DIR)/6_final_keepout.txt w]
puts -nonewline $keepout_file [join [concat $boxes {{}}] "\n"]
close $keepout_file
utl::info FLW 881 "Wrote [llength $boxes] keep-out boxes for the fill."
