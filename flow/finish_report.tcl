# ------------------------------------------------------------------------------
# finish_report.tcl  Final report modes, supply terminals and the keep-out
# ------------------------------------------------------------------------------

# Both modes

# The final report times the functional mode with its own constraint file and
# the shift mode with the shift file, as sign-off does.
source [file join [file dirname [info script]] modes.tcl]
load_modes

# Supply terminals

# Each supply pad's bond pad (a cover cell on the supply net) becomes a
# terminal of its net, so that bonding, a top-level LVS and sign-off's drop
# analysis see every supply pad. Until here each supply port keeps the one
# terminal that routing had in release 1.0 (route_global.tcl): a trial layout
# with all 24 terminals in place before routing came out with 955 of the
# 40,445 signal nets routed differently from release 1.0. Each supply port
# now has exactly one terminal on each of its bond pads and none elsewhere;
# the grid stripes that the power grid had added to the kept terminal stay
# supply wires.
set block [ord::get_db_block]
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
set supply_terminals 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set bonds {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "COVER" } {
      lappend bonds [$iterm getInst]
    }
  }
  if { [llength $bonds] == 0 } {
    utl::error FLW 875 "Supply port [$bterm getName] has no bond pad on its net."
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach bond [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $bonds] {
    set box [$bond getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr supply_terminals
  }
}
utl::info FLW 876 "Placed $supply_terminals supply port terminals, one on each supply bond pad."

# Keep-out boxes

# The flow's final report script deletes every routing obstruction between
# writing the final database and writing the final DEF. The keep-out's
# obstructions on Metal1 to Metal5 are recorded here and put back before each
# DEF is written, so that the routed DEF carries them as the database does.
# The GDS takes nothing from them: its layer map has no blockage layers.
set block [ord::get_db_block]

set ::keepout_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend ::keepout_obstructions [list [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $::keepout_obstructions] == 0 } {
  utl::error FLW 882 "The routed database has no keep-out obstructions."
}

if { [info procs write_def_only] == "" } {
  rename write_def write_def_only

  proc write_def { args } {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    if { [llength [$block getObstructions]] == 0 } {
      foreach obstruction $::keepout_obstructions {
        lassign $obstruction layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      utl::info FLW 883 "Restored [llength $::keepout_obstructions] keep-out obstructions for the DEF."
    }
    write_def_only {*}$args
  }
}

# The fill of the GDS leaves the boxes on Metal1 empty below TopMetal1.
set boxes {}
foreach obstruction $::keepout_obstructions {
  lassign $obstruction layer x1 y1 x2 y2
  if { $layer != "Metal1" } {
    continue
  }
  lappend boxes [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
set boxes [lsort -unique $boxes]

set keepout_file [open $::env(RESULTS_DIR)/6_final_keepout.txt w]
puts -nonewline $keepout_file [join [concat $boxes {{}}] "\n"]
close $keepout_file
utl::info FLW 881 "Wrote [llength $boxes] keep-out boxes for the fill."

# Port nets

# The 48 signal port nets join a pad's pad pin to its bond pad and carry no
# wire. The flow's extraction gives each of them the capacitance of those two
# pin shapes (1.64 pF on each in release 2.0), which sign-off's extraction
# leaves out: its parasitics hold only nets with wires. The final report's parasitics are
# written for the nets with wires alone, so that it times the port nets with
# their pin capacitance, as sign-off does.
if { [info procs write_spef_all] == "" } {
  rename write_spef write_spef_all

  proc write_spef { args } {
    if { [llength $args] != 1 } {
      return [write_spef_all {*}$args]
    }
    set wired {}
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$net getWire] == "NULL" } {
        incr unwired
        continue
      }
      lappend wired [$net getName]
    }
    if { [llength $wired] == 0 } {
      utl::error FLW 884 "No net of the routed database has a wire."
    }
    utl::info FLW 885 "Parasitics written for [llength $wired] nets with wires; $unwired nets without a wire keep their pin capacitance."
    write_spef_all -nets $wired [lindex $args 0]
  }
}
