# ------------------------------------------------------------------------------
# eco_patch.tcl  Functional patch of the routed database
# ------------------------------------------------------------------------------

# Run by make through the flow's own shell as the flow variant eco1. It reads
# release 1.1's routed database and the ECO's diff, places the new gates on
# fill sites next to their pins inside their unit's region, reroutes only the
# nets whose pins changed, and writes 6_1_fill.odb of the variant, from which
# the flow's final report and GDS steps go on as usual. With ECO_PLAN_ONLY set
# it only writes the placement plan, from which the sign-off configuration's
# except list is taken before the patch is laid out.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

# ==============================================================================
# Load
# ==============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
load_modes

# Wire values fitted to sign-off's extraction, one set a corner
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc read_parasitics { } {
  foreach { scene corner } {slow SLOW shift_slow SLOW fast FAST shift_fast FAST} {
    read_spef -corner $scene $::env(ECO_SPEF_$corner)
  }
}

# ==============================================================================
# Diff
# ==============================================================================

set connections {}
set additions {}
set removals {}
set input [open $::env(ECO_DIFF)]
foreach line [split [read $input] "\n"] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set record [lindex $line 0]
  switch $record {
    connect {
      lassign $line record endpoint dash old arrow new
      lappend connections [list $endpoint $old $new]
    }
    add {
      lappend additions [list [lindex $line 1] [lindex $line 2] [lrange $line 3 end]]
    }
    remove {
      lappend removals [list [lindex $line 1] [lindex $line 2]]
    }
    default {
      utl::error FLW 901 "Unread line in the ECO diff: $line"
    }
  }
}
close $input
utl::info FLW 902 "ECO diff: [llength $connections] endpoints, [llength $additions] gates added,\
  [llength $removals] removed."

# The diff must describe this database.
foreach removal $removals {
  lassign $removal name master
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $master } {
    utl::error FLW 903 "Gate $name ($master) of the diff is not in the database."
  }
}
proc endpoint_iterm { endpoint } {
  set block [ord::get_db_block]
  set slash [string last / $endpoint]
  set inst  [$block findInst [string range $endpoint 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 904 "Endpoint $endpoint of the diff is not in the database."
  }
  return [$inst findITerm [string range $endpoint [expr { $slash + 1 }] end]]
}
foreach connection $connections {
  lassign $connection endpoint old new
  set iterm [endpoint_iterm $endpoint]
  if { [$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $old } {
    utl::error FLW 905 "Endpoint $endpoint is not on net $old."
  }
}

# ==============================================================================
# Placement plan
# ==============================================================================

# Region boxes of the units, in database units
set regions [dict create]
set table [open [file join [file dirname [info script]] regions.txt]]
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line unit x1 y1 x2 y2
  dict lappend regions $unit [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
}
close $table

proc unit_of { name } {
  set parts [split $name .]
  return [join [lrange $parts 0 1] .]
}

# Free spans of each row: fill cells, and the gates that the patch removes
set fill_masters $::env(FILL_CELLS)
set dead [dict create]
foreach removal $removals {
  dict set dead [lindex $removal 0] 1
}
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list [lindex $origin 0] [[$row getSite] getWidth] [$row getOrient] \
    [[$row getSite] getHeight]]
}
set free [dict create]
set occupant [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [lsearch -exact $fill_masters $master] < 0 && ![dict exists $dead $name] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax] $name]
}
# Adjacent spans of a row merge, each keeping the cells that it covers.
dict for { y spans } $free {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2 name
    if { [llength $merged] && [lindex $merged end 1] == $x1 } {
      lassign [lindex $merged end] start end names
      lset merged end [list $start $x2 [concat $names [list $name]]]
    } else {
      lappend merged [list $x1 $x2 [list $name]]
    }
  }
  dict set free $y $merged
}

# Target point of each new gate: the mean of the pins that it connects to in
# the database, the endpoints that it drives included
set endpoint_of [dict create]
foreach connection $connections {
  lassign $connection endpoint old new
  dict lappend endpoint_of $new $endpoint
}
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set new_nets [dict create]
foreach addition $additions {
  foreach pin [lindex $addition 2] {
    lassign [split $pin =] name net
  }
  dict set new_nets $net [lindex $addition 0]
}
set target [dict create]
foreach pass {1 2 3} {
  foreach addition $additions {
    lassign $addition gate master pins
    set points {}
    foreach pin $pins {
      set equal [string first = $pin]
      set net [string range $pin [expr { $equal + 1 }] end]
      if { [dict exists $new_nets $net] } {
        set other [dict get $new_nets $net]
        if { $other != $gate && [dict exists $target $other] } {
          lappend points [dict get $target $other]
        }
        if { [dict exists $endpoint_of $net] } {
          foreach endpoint [dict get $endpoint_of $net] {
            lappend points [inst_centre [[endpoint_iterm $endpoint] getInst]]
          }
        }
        foreach other_addition $additions {
          if { [lindex $other_addition 0] != $gate && [dict exists $target [lindex $other_addition 0]] \
               && [lsearch -glob [lindex $other_addition 2] "*=$net"] >= 0 } {
            lappend points [dict get $target [lindex $other_addition 0]]
          }
        }
      } elseif { ![string match "1'b*" $net] } {
        set db_net [$block findNet $net]
        if { $db_net == "NULL" } {
          utl::error FLW 906 "Net $net of gate $gate is not in the database."
        }
        # A driven net counts by its driver, so that wide nets do not pull.
        foreach iterm [$db_net getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend points [inst_centre [$iterm getInst]]
          }
        }
        foreach bterm [$db_net getBTerms] {
          lappend points [list [lindex [$bterm getFirstPinLocation] 1] [lindex [$bterm getFirstPinLocation] 2]]
        }
      }
    }
    if { [llength $points] } {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
      }
      dict set target $gate [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
    }
  }
}

# Each gate takes the nearest free span inside its unit's region, in the
# order of the diff.
set plan {}
set unfilled [dict create]
foreach addition $additions {
  lassign $addition gate master_name pins
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 907 "No cell $master_name for $gate."
  }
  if { ![dict exists $target $gate] } {
    utl::error FLW 908 "Gate $gate connects to nothing in the database."
  }
  set unit [unit_of $gate]
  if { ![dict exists $regions $unit] } {
    utl::error FLW 909 "No placement region for $gate."
  }
  lassign [dict get $target $gate] target_x target_y
  set width [$master getWidth]
  set best {}
  foreach box [dict get $regions $unit] {
    lassign $box region_x1 region_y1 region_x2 region_y2
    dict for { y spans } $free {
      lassign [dict get $rows $y] row_x site_width orient site_height
      if { $y < $region_y1 || $y + $site_height > $region_y2 } {
        continue
      }
      set index 0
      foreach span $spans {
        lassign $span x1 x2 names
        set low  [expr { max($x1, $region_x1) }]
        set high [expr { min($x2, $region_x2) }]
        set low  [expr { $row_x + (($low - $row_x + $site_width - 1) / $site_width) * $site_width }]
        if { $high - $low >= $width } {
          set x [expr { $target_x - $width / 2 }]
          set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
          set x [expr { min(max($x, $low), $high - $width) }]
          set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
          if { $x >= $low } {
            set cost [expr { abs($x + $width / 2 - $target_x) + abs($y + $site_height / 2 - $target_y) }]
            if { $best == {} || $cost < [lindex $best 0] } {
              set best [list $cost $y $index $x $orient]
            }
          }
        }
        incr index
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 910 "No free span for $gate in its region."
  }
  lassign $best cost y index x orient
  set spans [dict get $free $y]
  lassign [lindex $spans $index] x1 x2 names
  foreach name $names {
    if { [dict exists $dead $name] } {
      continue
    }
    set box [[$block findInst $name] getBBox]
    if { [$box xMax] > $x && [$box xMin] < $x + $width } {
      dict set unfilled $name [[[$block findInst $name] getMaster] getName]
    }
  }
  set rest {}
  if { $x > $x1 } {
    lappend rest [list $x1 $x $names]
  }
  if { $x2 > $x + $width } {
    lappend rest [list [expr { $x + $width }] $x2 $names]
  }
  dict set free $y [lreplace $spans $index $index {*}$rest]
  lappend plan [list $gate $master_name $x $y $orient]
}

set output [open $::env(ECO_PLAN) w]
puts $output "# Generated by flow/eco_patch.tcl from the ECO diff and the routed database; do not edit"
puts $output [format "# %-7s %-44s %-18s %10s %10s %s" record instance cell x_um y_um orient]
foreach entry $plan {
  lassign $entry gate master x y orient
  puts $output [format "place     %-44s %-18s %10.2f %10.2f %s" $gate $master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
}
foreach name [lsort [dict keys $unfilled]] {
  puts $output [format "unfill    %-44s %-18s" $name [dict get $unfilled $name]]
}
close $output
utl::info FLW 911 "ECO plan: [llength $plan] gates placed, [dict size $unfilled] fill cells give way."

if { [info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) } {
  exit
}

# ==============================================================================
# Patch
# ==============================================================================

read_parasitics
report_wns
report_tns
report_wns -min
report_tns -min

# Each net's pins are noted, so that only the nets whose pins change lose
# their wires.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set before([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# Fill cells give way, and the dead gates go with the nets that only they used.
foreach name [dict keys $unfilled] {
  odb::dbInst_destroy [$block findInst $name]
}
set orphans {}
foreach removal $removals {
  set inst [$block findInst [lindex $removal 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend orphans [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# New gates and their nets
foreach entry $plan addition $additions {
  lassign $entry gate master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $gate]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin [lindex $addition 2] {
    set equal [string first = $pin]
    set terminal [string range $pin 0 [expr { $equal - 1 }]]
    set net_name [string range $pin [expr { $equal + 1 }] end]
    if { [string match "1'b*" $net_name] } {
      utl::error FLW 912 "Constant input $pin of $gate: the diff should name a tie net."
    }
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $terminal] connect $net
  }
}

# Endpoints move to their new drivers.
foreach connection $connections {
  lassign $connection endpoint old new
  set iterm [endpoint_iterm $endpoint]
  $iterm disconnect
  $iterm connect [$block findNet $new]
}

# Nets that lost every pin go.
set destroyed 0
foreach name [lsort -unique $orphans] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr destroyed
  }
}
utl::info FLW 913 "Removed [llength $removals] gates and $destroyed nets, placed [llength $plan] gates."

global_connect
check_placement -verbose

# ==============================================================================
# Reroute
# ==============================================================================

set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists before($name)] || $before($name) != [net_pins $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
set output [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $output [join [lsort $touched] "\n"]
close $output
utl::info FLW 914 "Rerouting [llength $touched] nets whose pins changed."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_antenna.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ==============================================================================
# Timing and write
# ==============================================================================

estimate_parasitics -global_routing
report_wns
report_tns
report_wns -min
report_tns -min

set_mode func
orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
