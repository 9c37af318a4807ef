# ------------------------------------------------------------------------------
# eco_picture.tcl  Routed layout with the ECO's gates and nets marked
# ------------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_home   [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set width       [expr { [info exists ::env(WIDTH)] ? $::env(WIDTH) : 720 }]

# ==============================================================================
# Design
# ==============================================================================

set output [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=$project_dir/flow/config.mk \
  SYNTH_NETLIST_FILES=none print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>@1]
set lefs {}
foreach line [split $output "\n"] {
  if { [regexp {^(TECH_LEF|SC_LEF|ADDITIONAL_LEFS): (.*)$} $line -> name value] } {
    lappend lefs {*}$value
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)

# ==============================================================================
# Marks
# ==============================================================================

# Highlights need the GUI, so each new gate gets a region box of its own,
# 40 um wide unless MARK_UM says otherwise, which the picture draws at any scale.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block eco1_gates]
set half [ord::microns_to_dbu [expr { [info exists ::env(MARK_UM)] ? $::env(MARK_UM) / 2.0 : 20.0 }]]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match *eco1_gate_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  odb::dbBox_create $region [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
  incr gates
}
if { $gates == 0 } {
  puts "FAIL eco_picture: no ECO gate in $::env(DEF)"
  exit 1
}

# ==============================================================================
# Picture
# ==============================================================================

set options [list \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false}]
set area {}
if { [info exists ::env(AREA)] } {
  set area [list -area $::env(AREA)]
}
save_image -width $width {*}$area {*}$options $::env(PICTURE)
puts "eco_picture: $gates ECO gates marked in $::env(PICTURE)"
