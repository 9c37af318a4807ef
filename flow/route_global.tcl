# ------------------------------------------------------------------------------
# route_global.tcl  Modes, port terminals and SRAM diodes before routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]
load_modes

set block [ord::get_db_block]

# ==============================================================================
# Port terminals
# ==============================================================================

# Each port gets a terminal on its bond pad and another on the thin pin strip
# of its pad cell, whose shape is the same from Metal2 to TopMetal2. A signal
# port keeps one terminal, on the strip's Metal5 shape, so that no signal pin
# sits above Metal5. Bonding stays on the bond pad's TopMetal2. A supply port
# keeps only its bond pad, since extraction takes the strip, which meets the
# bond pad only along an edge, for an open net.
set terminal_layer [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
set dropped 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  set supply [expr { [[$bterm getNet] getSigType] in {POWER GROUND} }]
  if { [llength $pins] < 2 } {
    if { !$supply } {
      utl::error FLW 873 "Port [$bterm getName] has no terminal on a pad cell pin."
    }
    continue
  }
  set largest {}
  set largest_area -1
  set smallest {}
  set smallest_area 1e30
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr { $area + double([$box getDX]) * [$box getDY] }]
    }
    if { $area > $largest_area } {
      set largest $pin
      set largest_area $area
    }
    if { $area < $smallest_area } {
      set smallest $pin
      set smallest_area $area
    }
  }

  if { $supply } {
    foreach pin $pins {
      if { $pin != $largest } {
        odb::dbBPin_destroy $pin
        incr dropped
      }
    }
    continue
  }

  set strip [lindex [$smallest getBoxes] 0]
  set rect [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $terminal_layer {*}$rect
  $pin setPlacementStatus FIRM
  incr moved
}
utl::info FLW 872 "Moved $moved signal port terminals to Metal5 and dropped $dropped supply terminals on pad cell pins."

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
