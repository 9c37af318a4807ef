# ------------------------------------------------------------------------------
# regions_bad_input.tcl  Placed DEF with port B moved west
# ------------------------------------------------------------------------------

# Usage: tclsh regions_bad_input.tcl PLACED.def BAD.def
lassign $argv good_file bad_file

set input [open $good_file]
set lines [split [read $input] "\n"]
close $input

# ==============================================================================
# Port B 1,200 um west, as its egress stood in release 1.0.1
# ==============================================================================

# Any regions and groups are left out, so that the check takes the table.
set output {}
set skip ""
set moved 0
foreach line $lines {
  if { $skip != "" } {
    if { [string match "END $skip*" $line] } {
      set skip ""
    }
    continue
  }
  if { [regexp {^(REGIONS|GROUPS) \d+ ;} $line -> skip] } {
    continue
  }
  if { [regexp {^(\s+- u_core\.u_port_b\.\S+ \S+ .*\+ PLACED \( )(\d+) (\d+ \) .*)$} $line -> head x tail] } {
    set line "$head[expr { $x - 1200000 }] $tail"
    incr moved
  }
  lappend output $line
}
if { $moved == 0 } {
  error "no placed cell of u_core.u_port_b in $good_file"
}

set file [open $bad_file w]
puts -nonewline $file [join $output "\n"]
close $file
