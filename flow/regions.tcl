# ------------------------------------------------------------------------------
# regions.tcl  Placement regions of the logic units
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set table [file join [file dirname [info script]] regions.txt]

# ==============================================================================
# Region table
# ==============================================================================

set input [open $table]
set boxes {}
foreach line [split [read $input] "\n"] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 5 } {
    utl::error FLW 841 "Unreadable line in $table: $line"
  }
  lappend boxes $line
}
close $input

# ==============================================================================
# Regions and groups
# ==============================================================================

# The regions are inclusive, but the router keeps every cell outside a group
# off a region's rows whatever its type. The boxes therefore leave the SRAM
# pin bands free for the wrappers' read-data flops.
foreach box $boxes {
  lassign $box unit x1 y1 x2 y2
  set name [string map {u_core. {}} $unit]
  set region [$block findRegion $name]
  if { $region == "NULL" } {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set group($unit) [odb::dbGroup_create $region $name]
  }
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
}

set count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit [array names group] {
    if { [string first $unit. $name] == 0 } {
      $group($unit) addInst $inst
      dict incr count $unit
      break
    }
  }
}

foreach unit [lsort [array names group]] {
  if { ![dict exists $count $unit] } {
    utl::error FLW 842 "No instance of $unit for its placement region."
  }
  utl::info FLW 843 "[dict get $count $unit] instances of $unit in region [string map {u_core. {}} $unit]."
}
