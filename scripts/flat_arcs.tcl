# ------------------------------------------------------------------------------
# flat_arcs.tcl  Flat figures of the Liberty views' port arcs
# ------------------------------------------------------------------------------

set with_timing 1

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set out_file [expr { [info exists ::env(ARCS_OUT)] ? $::env(ARCS_OUT) : "" }]
  if { $out_file == "" } {
    error "ARCS_OUT is not set"
  }
  if { ![info exists ::env(SPEF)] || $::env(SPEF) == "" } {
    error "SPEF is not set: flat figures are taken after extraction only"
  }
  set mode [file rootname [file tail $sdc_file]]

  set arcs {
    setup          mii_a_rxd[0]
    clock_to_out   mii_a_txd[0]
    clock_to_out   rmii_c_txd[0]
  }

  sta::find_timing -full_update

  # The board driver's delay shows at the pad pin behind an input port, so
  # input arrivals are read there.
  proc arrival { port edge min_max } {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "port $port is missing from the layout"
    }
    set pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { $pin == "" } {
      error "port $port reaches no pad cell"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
    if { $path == "NULL" || $path == "" } {
      error "nothing arrives at the pad pin of $port"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  proc clock_port { clock } {
    set ports [get_property $clock sources]
    if { [llength $ports] != 1 } {
      error "clock [get_name $clock] has no single source port"
    }
    return [get_full_name $ports]
  }

  # ============================================================================
  # Figures
  # ============================================================================

  # Both kinds are taken from pin to pin, as a Liberty arc is, so the board
  # driver's delay before a data or clock port is left out. Its slew still
  # reaches the input pads. The OCV derates of the constraints stay in, and
  # the clock uncertainty stays out.
  set view [open $out_file w]
  puts $view [join {mode corner kind port related edge flat_ns load_pf} \t]
  foreach { kind port } $arcs {
    foreach edge { rise fall } {
      if { $kind == "setup" } {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set related [clock_port [$end target_clk]]
          set data  [expr { [sta::time_sta_ui [$end data_arrival_time]] - [arrival $port $edge max] }]
          set clock [expr { [sta::time_sta_ui [$end target_clk_delay]] - [arrival $related rise min] }]
          set value [expr { $data + [sta::time_sta_ui [$end margin]] - $clock }]
          if { $worst == "" || $value > $worst } {
            set worst $value
            set worst_related $related
          }
        }
        set load -
      } else {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set worst_related [clock_port [get_property $end startpoint_clock]]
          set worst [expr { [sta::time_sta_ui [$end data_arrival_time]] - [arrival $worst_related rise max] }]
        }
        set load [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
      }
      if { $worst == "" } {
        error "no timed path for the $kind arc of $port ($edge)"
      }
      puts $view [join [list $mode $corner $kind $port $worst_related $edge [format %.5f $worst] $load] \t]
    }
  }
  close $view
  puts "wrote $out_file"
} on error message {
  puts "FAIL flat_arcs: $message"
  exit 1
}
