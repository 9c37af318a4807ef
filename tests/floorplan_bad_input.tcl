# ------------------------------------------------------------------------------
# floorplan_bad_input.tcl  Placed DEF with floorplan faults
# ------------------------------------------------------------------------------

# Usage: tclsh floorplan_bad_input.tcl PLACED.def BAD.def
lassign $argv good_file bad_file

set input [open $good_file]
set text [read $input]
close $input

# ==============================================================================
# way0 turned by 90 degrees
# ==============================================================================

set pattern {(\n\s*- \S*way0\S* RM_IHPSG13_\S+ [^;]*?\) )(N|FS|FN|S)( [;+])}
if { [regsub $pattern $text {\1W\3} text] != 1 } {
  error "way0 not found in $good_file"
}

# ==============================================================================
# Signal wires into the keep-out and above Metal5
# ==============================================================================

if { ![regexp {\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text -> - - die_x die_y] } {
  error "no DIEAREA in $good_file"
}
# The keep-out centre lies 510 um in from the north-east corner of the die.
set x [expr { $die_x - 360000 - 150000 }]
set y [expr { $die_y - 360000 - 150000 }]
set route " + ROUTED Metal3 ( [expr { $x - 20000 }] $y ) ( [expr { $x + 20000 }] * )\n      NEW TopMetal1 ( $x [expr { $y - 400000 }] ) ( * [expr { $y - 300000 }] )"
set pattern {(\n    - \S+ [^;]*?\( pad_scan_in0 p2c \)[^;]*?)( \+ USE SIGNAL ;)}
if { [regsub $pattern $text "\\1$route\\2" text] != 1 } {
  error "the net of pad_scan_in0 not found in $good_file"
}

# ==============================================================================
# A piece of the VDD grid that joins nothing
# ==============================================================================

# Found by plain string search: the grid's connection list is far too long for
# a regular expression.
set stripe "+ ROUTED TopMetal2 2000 + SHAPE STRIPE ( 1000000 1000000 ) ( 1005000 1000000 )\n      NEW"
set net_start [string first "\n    - VDD (" $text]
set routed [expr { $net_start < 0 ? -1 : [string first "+ ROUTED" $text $net_start] }]
if { $routed < 0 } {
  error "the VDD grid not found in $good_file"
}
set text [string replace $text $routed [expr { $routed + 7 }] $stripe]

set output [open $bad_file w]
puts -nonewline $output $text
close $output
