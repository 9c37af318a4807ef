# ------------------------------------------------------------------------------
# pad_order.tcl  Pad order and bond pad centres of the layout
# ------------------------------------------------------------------------------

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set bond_master bondpad_70x70
  set out_file    [expr { [info exists ::env(PADS_OUT)] ? $::env(PADS_OUT) : "" }]
  if { $out_file == "" } {
    error "PADS_OUT is not set"
  }

  proc microns { dbu } {
    return [format %.3f [ord::dbu_to_microns $dbu]]
  }

  proc centre { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # ============================================================================
  # Pad cells and bond pads
  # ============================================================================

  set pads  {}
  set bonds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] == $bond_master } {
      lappend bonds $inst
    } elseif { [string match PAD* [$master getType]] && [$master getType] != "PAD_SPACER" } {
      lappend pads $inst
    }
  }
  if { [llength $pads] == 0 } {
    error "no pad cell in the layout"
  }

  set failures {}

  # Side of each pad cell, from the die edge nearest to its centre
  set die [$block getDieArea]
  foreach pad $pads {
    lassign [centre [$pad getBBox]] x y
    set distance [dict create \
      west  [expr { $x - [$die xMin] }] \
      east  [expr { [$die xMax] - $x }] \
      south [expr { $y - [$die yMin] }] \
      north [expr { [$die yMax] - $y }]]
    set side($pad) [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }

  # A bond pad belongs to the pad cell whose box it touches, on the die edge
  # side of that cell.
  foreach bond $bonds {
    set box [$bond getBBox]
    lassign [centre $box] bond_x bond_y
    set owners {}
    foreach pad $pads {
      set pad_box [$pad getBBox]
      if { [$box xMax] < [$pad_box xMin] || [$box xMin] > [$pad_box xMax]
           || [$box yMax] < [$pad_box yMin] || [$box yMin] > [$pad_box yMax] } {
        continue
      }
      lassign [centre $pad_box] pad_x pad_y
      set outward [switch $side($pad) {
        west  { expr { $bond_x < $pad_x } }
        east  { expr { $bond_x > $pad_x } }
        south { expr { $bond_y < $pad_y } }
        north { expr { $bond_y > $pad_y } }
      }]
      if { $outward } {
        lappend owners $pad
      }
    }
    if { [llength $owners] != 1 } {
      lappend failures "bond pad [$bond getName] lies beside [llength $owners] pad cells"
      continue
    }
    lappend bond_of([lindex $owners 0]) $bond
  }

  # ============================================================================
  # Nets and ports
  # ============================================================================

  # A signal pad reaches its bond pad through its pad pin. A supply pad has no
  # pad pin, so its bond pad must be on the net of the supply that the master
  # is named after (sg13g2_IOPadIOVdd on iovdd).
  proc pad_net { pad } {
    set iterm [$pad findITerm pad]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
    set master [[$pad getMaster] getName]
    if { ![regexp {IOPad(IOVdd|IOVss|Vdd|Vss)$} $master -> supply] } {
      error "pad cell [$pad getName] ($master) has no pad pin and is no supply pad"
    }
    return [[$pad findITerm [string tolower $supply]] getNet]
  }

  proc touches { first second } {
    expr { [$first xMin] <= [$second xMax] && [$first xMax] >= [$second xMin]
           && [$first yMin] <= [$second yMax] && [$first yMax] >= [$second yMin] }
  }

  proc covers { outer inner } {
    expr { [$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin]
           && [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax] }
  }

  set rows {}
  foreach pad $pads {
    set name [$pad getName]
    if { ![info exists bond_of($pad)] } {
      lappend failures "pad cell $name has no bond pad"
      continue
    }
    if { [llength $bond_of($pad)] > 1 } {
      lappend failures "pad cell $name has [llength $bond_of($pad)] bond pads"
      continue
    }
    set bond $bond_of($pad)
    set bond_box [$bond getBBox]
    set bond_net [[$bond findITerm pad] getNet]
    set net [pad_net $pad]
    if { $bond_net == "NULL" || $net == "NULL" || $bond_net != $net } {
      lappend failures "bond pad [$bond getName] is not on the net of $name"
      continue
    }

    # A signal port has its pin on the Metal5 shape of its pad cell's pad pin,
    # along the edge where the bond pad meets the cell. A supply port has a
    # pin on each of its bond pads: a TopMetal2 shape that covers the bond pad.
    set port ""
    foreach bterm [$net getBTerms] {
      if { [$net getSigType] in {POWER GROUND} } {
        foreach bpin [$bterm getBPins] {
          foreach shape [$bpin getBoxes] {
            if { [[$shape getTechLayer] getName] == "TopMetal2" && [covers $shape $bond_box] } {
              set port [$bterm getName]
            }
          }
        }
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if { [[$shape getTechLayer] getName] == "Metal5" && [covers [$pad getBBox] $shape]
               && [touches $shape $bond_box] } {
            set port [$bterm getName]
          }
        }
      }
    }
    if { $port == "" } {
      if { [$net getSigType] in {POWER GROUND} } {
        lappend failures "no port of supply net [$net getName] has a pin on bond pad [$bond getName]"
      } else {
        lappend failures "no port of net [$net getName] has its pin on the pad pin beside bond pad [$bond getName]"
      }
      continue
    }

    lassign [centre [$pad getBBox]] pad_x pad_y
    set along [expr { $side($pad) in {west east} ? $pad_y : $pad_x }]
    lassign [centre $bond_box] bond_x bond_y
    lappend rows [list $side($pad) $along $name [[$pad getMaster] getName] $port [microns $bond_x] [microns $bond_y]]
  }

  # ============================================================================
  # View
  # ============================================================================

  # West and east run from south to north, south and north from west to east.
  if { [llength $failures] == 0 } {
    set view [open $out_file w]
    puts $view "# Generated by make views from the routed layout; do not edit"
    puts $view [format "%-6s %5s  %-20s %-20s %-14s %10s %10s" side index pad master port x_um y_um]
    foreach side_name {west east south north} {
      set index 0
      foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side_name]] {
        lassign $row - - name master port x y
        puts $view [format "%-6s %5d  %-20s %-20s %-14s %10s %10s" $side_name $index $name $master $port $x $y]
        incr index
      }
    }
    close $view
    puts "wrote $out_file: [llength $rows] pads, each with its bond pad"
  }
  verdict pad_order $failures
} on error message {
  puts "FAIL pad_order: $message"
  exit 1
}
