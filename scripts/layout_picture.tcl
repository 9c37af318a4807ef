# ------------------------------------------------------------------------------
# layout_picture.tcl  Small picture of the placed or routed layout
# ------------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set config_file [expr { [info exists ::env(CONFIG)] ? $::env(CONFIG) : "$project_dir/flow/config.mk" }]
set flow_home   [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set width       [expr { [info exists ::env(WIDTH)] ? $::env(WIDTH) : 720 }]

# ==============================================================================
# Design
# ==============================================================================

set output [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=[file normalize $config_file] \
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
# Unit regions
# ==============================================================================

# The flow drops its regions after placement, so they are drawn from the
# table that it reads, unless the design still holds them.
set block [ord::get_db_block]
if { [info exists ::env(REGIONS)] && [llength [$block getRegions]] == 0 } {
  set input [open $::env(REGIONS)]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    set name [string map {u_core. {}} [lindex $line 0]]
    set region [$block findRegion $name]
    if { $region == "NULL" } {
      set region [odb::dbRegion_create $block $name]
    }
    odb::dbBox_create $region {*}[lmap value [lrange $line 1 4] { ord::microns_to_dbu $value }]
  }
  close $input
}

# ==============================================================================
# Picture
# ==============================================================================

# Instance names, signal wires and the grid are left out, since they blur at
# this size and hide the placed cells. The placement density map shows where
# the cells are, since single cells are smaller than a pixel.
save_image -width $width \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
