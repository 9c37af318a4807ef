# ------------------------------------------------------------------------------
# route_global.tcl  Modes, port terminals and SRAM diodes before routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]
load_modes

set block [ord::get_db_block]

# ==============================================================================
# Port terminals
# ==============================================================================

# Routing sees one terminal on each supply port: the largest, which holds one
# bond pad and the grid's TopMetal1 and TopMetal2 stripes. The others, on the
# port's other bond pads, are dropped here as in release 1.0, whose signal
# wiring depends on it, and every supply bond pad becomes a terminal again
# after routing (finish_report.tcl). Signal ports have one terminal each from
# the floorplan.
set dropped 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] < 2 } {
    continue
  }
  set largest {}
  set largest_area -1
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr { $area + double([$box getDX]) * [$box getDY] }]
    }
    if { $area > $largest_area } {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin $pins {
    if { $pin != $largest } {
      odb::dbBPin_destroy $pin
      incr dropped
    }
  }
}
utl::info FLW 872 "Dropped $dropped supply port terminals until routing is done."

# ==============================================================================
# SRAM antenna diodes
# ==============================================================================

# The SRAM abstracts carry no antenna values, so the router sees neither the
# gate area behind their inputs nor the metal that their outputs add to a net.
# A diode goes beside every SRAM input and beside every gate that an SRAM
# output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set targets {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend targets $iterm
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[$load getInst] isBlock] } {
          lappend targets $load
        }
      }
    }
  }
}

set index 0
foreach iterm $targets {
  lassign [$iterm getAvgXY] - x y
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr index
}
utl::info FLW 871 "Placed $index antenna diodes at SRAM pins."

global_connect
detailed_placement
