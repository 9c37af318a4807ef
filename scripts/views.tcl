# ------------------------------------------------------------------------------
# views.tcl  Abstract and supply netlist for hand-off
# ------------------------------------------------------------------------------

# The Liberty views are written from flat timing (port_arcs.tcl and
# write_liberty.py), not by write_timing_model, which leaves out the OCV
# derates of the constraints, counts the board driver's delay before the
# clock port into every clock-to-output arc, and gives no earliest
# clock-to-output delay. The abstract's obstruction is opened over the
# keep-out by lef_keepout.py.

try {
  source [file join [file dirname [info script]] read_design.tcl]

  # LEF abstract
  if { [info exists ::env(LEF_OUT)] } {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
    puts "wrote $::env(LEF_OUT)"
  }

  # Netlist with supply pins
  # Only the standard cell fill and the bond pads are left out, since the
  # kit's netlists give them no device. Decaps, antenna diodes, pad fillers
  # and corners do have devices, and stay for LVS.
  if { [info exists ::env(SUPPLY_NETLIST_OUT)] } {
    set empty_masters {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if { [$master getType] == "COVER"
             || ([$master getType] == "CORE_SPACER" && [string match *_fill_* [$master getName]]) } {
          lappend empty_masters [$master getName]
        }
      }
    }
    write_verilog -include_pwr_gnd -remove_cells $empty_masters $::env(SUPPLY_NETLIST_OUT)
    puts "wrote $::env(SUPPLY_NETLIST_OUT) without [join $empty_masters {, }]"
  }

} on error message {
  puts "views: $message"
  exit 1
}
