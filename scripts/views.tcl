# ------------------------------------------------------------------------------
# views.tcl  Abstract, supply netlist and timing views for hand-off
# ------------------------------------------------------------------------------

# One corner and one mode a session: with several corners loaded, a timing
# model can take one corner's clock-to-output delays into another's view.
set with_timing [info exists ::env(LIBERTY_OUT)]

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

  # Liberty model
  if { $with_timing } {
    set mode [file rootname [file tail $sdc_file]]
    write_timing_model -library_name redbox_${mode}_$corner -cell_name redbox $::env(LIBERTY_OUT)
    puts "wrote $::env(LIBERTY_OUT) for mode $mode at the $corner corner"
  }
} on error message {
  puts "views: $message"
  exit 1
}
