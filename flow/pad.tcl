# ------------------------------------------------------------------------------
# pad.tcl  Pad ring, pad order and bond pads
# ------------------------------------------------------------------------------

# ==============================================================================
# Pad order
# ==============================================================================

# West and east run from south to north, north and south from west to east.
# Supply pads face the keep-out and the east end of the engine band, where
# signal wires cannot enter the core. The clock pad sits above the slot
# between way0 and way1.
set pad_order(west) {
  pad_vss_w0 pad_vdd_w0
  pad_mii_a_tx_clk pad_mii_a_txd0 pad_mii_a_txd1 pad_mii_a_txd2 pad_mii_a_txd3
  pad_mii_a_tx_en pad_mii_a_tx_er
  pad_iovdd_w pad_iovss_w
  pad_mii_a_rx_clk pad_mii_a_rxd0 pad_mii_a_rxd1 pad_mii_a_rxd2 pad_mii_a_rxd3
  pad_mii_a_rx_dv pad_mii_a_rx_er
  pad_vdd_w1 pad_vss_w1
}
set pad_order(east) {
  pad_mii_b_tx_clk pad_mii_b_txd0 pad_mii_b_txd1 pad_mii_b_txd2 pad_mii_b_txd3
  pad_mii_b_tx_en pad_mii_b_tx_er
  pad_mii_b_rx_clk pad_mii_b_rxd0 pad_mii_b_rxd1 pad_mii_b_rxd2 pad_mii_b_rxd3
  pad_mii_b_rx_dv
  pad_vdd_e0 pad_vss_e0
  pad_mii_b_rx_er
  pad_iovdd_e pad_iovss_e pad_vdd_e1 pad_vss_e1
}
set pad_order(south) {
  pad_vss_s0 pad_vdd_s0 pad_iovss_s
  pad_rmii_c_ref_clk pad_rmii_c_crs_dv pad_rmii_c_rxd0 pad_rmii_c_rxd1 pad_rmii_c_rx_er
  pad_rmii_c_tx_en pad_rmii_c_txd0 pad_rmii_c_txd1
  pad_iovdd_s pad_vdd_s1 pad_vss_s1
}
set pad_order(north) {
  pad_iovss_n pad_vss_n0
  pad_scan_in0 pad_scan_in1 pad_scan_in2 pad_scan_in3
  pad_vdd_n0 pad_scan_en pad_core_clk pad_rst_n pad_test_mode
  pad_scan_out0 pad_scan_out1 pad_scan_out2 pad_scan_out3
  pad_vdd_n1 pad_vss_n1 pad_iovdd_n
}

# ==============================================================================
# Supply pads
# ==============================================================================

# Supply pads have no ports, so synthesis may drop them. Any that are missing
# are made from their master when placed.
set supply_master(vdd)   sg13g2_IOPadVdd
set supply_master(vss)   sg13g2_IOPadVss
set supply_master(iovdd) sg13g2_IOPadIOVdd
set supply_master(iovss) sg13g2_IOPadIOVss

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ==============================================================================
# Pad rows
# ==============================================================================

set bond_size       $::env(IO_BONDPAD_SIZE)
set sealring_offset $::env(IO_SEALRING_OFFSET)
set pad_length      $::env(IO_LENGTH)
set row_offset      [expr { $bond_size + $sealring_offset }]

make_fake_io_site -name IOLibSite  -width 1           -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $row_offset

# ==============================================================================
# Pad placement
# ==============================================================================

# Pads sit at an even pitch in whole microns, centred on their row, so that
# every pair of neighbours has at least one filler between them.
set block     [ord::get_db_block]
set die       [$block getDieArea]
set pad_width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set row_start [expr { $row_offset + $pad_length }]

set row(west)  IO_WEST
set row(east)  IO_EAST
set row(south) IO_SOUTH
set row(north) IO_NORTH
set side_length(west)  [ord::dbu_to_microns [$die dy]]
set side_length(east)  [ord::dbu_to_microns [$die dy]]
set side_length(south) [ord::dbu_to_microns [$die dx]]
set side_length(north) [ord::dbu_to_microns [$die dx]]

foreach side {west east south north} {
  set count  [llength $pad_order($side)]
  set length [expr { $side_length($side) - 2 * $row_start }]
  set pitch  [expr { floor($length / $count) }]
  if { $pitch < $pad_width + 1.0 } {
    utl::error FLW 802 "The $side side is too short for $count pads."
  }
  set first [expr { $row_start + floor(($length - $count * $pitch) / 2.0 + ($pitch - $pad_width) / 2.0) }]
  set index 0
  foreach name $pad_order($side) {
    set location [expr { $first + $index * $pitch }]
    if { [$block findInst $name] != "NULL" } {
      place_pad -row $row($side) -location $location $name
    } elseif { [regexp {^pad_(vdd|vss|iovdd|iovss)_} $name -> kind] } {
      place_pad -master $supply_master($kind) -row $row($side) -location $location $name
    } else {
      utl::error FLW 801 "Signal pad $name is missing from the netlist."
    }
    incr index
  }
}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {west east south north} {
  place_io_fill -row $row($side) {*}$io_fillers
}

connect_by_abutment

# ==============================================================================
# Bond pads
# ==============================================================================

set all_pads [concat $pad_order(west) $pad_order(east) $pad_order(south) $pad_order(north)]
place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells $all_pads] -offset [list 5.0 [expr { -1.0 * $bond_size }]]

# Supply pads get terminals too, so the supply nets have ports on bond pads.
set pad_pins {}
foreach name $all_pads {
  if { [[$block findInst $name] findITerm pad] != "NULL" } {
    lappend pad_pins $name/pad
  }
}
place_io_terminals $pad_pins

# Each signal port gets a terminal on its bond pad and another on the thin
# pin strip of its pad cell, whose shape is the same from Metal2 to
# TopMetal2. The port keeps one terminal, on the strip's Metal5 shape, so that
# no signal pin sits above Metal5. Bonding stays on the bond pad's TopMetal2.
set terminal_layer [[[ord::get_db] getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 2 } {
    utl::error FLW 873 "Port [$bterm getName] has [llength $pins] terminals, not one on its bond pad and one on its pad pin."
  }
  set strip {}
  set strip_area 1e30
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set area [expr { double([$box getDX]) * [$box getDY] }]
      if { $area < $strip_area } {
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set strip_area $area
      }
    }
  }
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $terminal_layer {*}$strip
  $pin setPlacementStatus FIRM
  incr moved
}
utl::info FLW 874 "Moved $moved signal port terminals to the Metal5 shape of their pad pins."

remove_io_rows

# ==============================================================================
# Pad order view
# ==============================================================================

set view [open $::env(RESULTS_DIR)/redbox_pads.txt w]
puts $view [format "%-6s %5s  %-20s %-20s %-14s %9s %9s" side index pad master port x_um y_um]
foreach side {west east south north} {
  set index 0
  foreach name $pad_order($side) {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set port -
    set iterm [$inst findITerm pad]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      set port [[$iterm getNet] getName]
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
    puts $view [format "%-6s %5d  %-20s %-20s %-14s %9.2f %9.2f" $side $index $name \
      [[$inst getMaster] getName] $port \
      [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    incr index
  }
}
close $view
