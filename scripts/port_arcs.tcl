# ------------------------------------------------------------------------------
# port_arcs.tcl  Flat timing of every port arc, for the Liberty views
# ------------------------------------------------------------------------------

# One mode and one corner a session: the layout with the extracted parasitics,
# the mode's constraint file and its OCV derates. Every figure runs from pin
# to pin, as a Liberty arc does: the board driver's delay before an input or
# clock port is left out, and its slew is kept. The clock uncertainty stays
# out. The figures, each as late or early as sign-off takes it:
#
#   clock tree   arrival at the clock pins of the clock's registers and
#                SRAMs, earliest and latest, from the clock port's pad pin
#   setup        late data from the input's pad pin to a register, plus the
#                register's setup time, less the early clock arrival there;
#                the largest over the registers the input reaches
#   hold         late clock arrival plus the hold time, less the early data;
#                the largest over the registers
#   clock to out arrival at the output port, latest and earliest, from the
#                launching clock's pad pin, at each load of LOADS and at the
#                load of the constraints
#
# Paths that the constraints bound only by set_max_delay -ignore_clock_latency
# (an asynchronous input such as rst_n, or scan data in the functional mode)
# have no clock to refer to and give no arc; they are listed as such.
#
# Environment: DEF, SDC, SPEF, CORNER as for read_design.tcl; ARCS_OUT, the
# table written; LOADS, the output loads in pF of the views' tables.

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
  set loads [expr { [info exists ::env(LOADS)] ? $::env(LOADS) : "" }]
  if { [llength $loads] < 2 } {
    error "LOADS must give two output loads or more"
  }
  set mode [file rootname [file tail $sdc_file]]

  sta::find_timing -full_update

  # ============================================================================
  # Helpers
  # ============================================================================

  # The pad cell pin on a port's net, where the board driver's delay ends
  proc pad_pin { port } {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "port $port is missing from the layout"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    error "port $port reaches no pad cell"
  }

  proc arrival { pin edge min_max } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
    if { $path == "NULL" || $path == "" } {
      error "nothing arrives at [get_full_name $pin] ($edge, $min_max)"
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

  proc names { objects } {
    set result {}
    foreach object $objects {
      lappend result [get_full_name $object]
    }
    return [lsort $result]
  }

  proc ns { value } {
    return [format %.5f $value]
  }

  set rows {}
  proc row { args } {
    global rows
    lappend rows [join $args \t]
  }

  # ============================================================================
  # Ports
  # ============================================================================

  # Input capacitance is that of the pad pin on the port's net.
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports [clock_port $clock]
  }
  set clock_ports [lsort -unique $clock_ports]

  foreach port [names [all_inputs]] {
    set bterm [$block findBTerm $port]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      row port $port supply 0 0.0
      continue
    }
    set cap [get_property [sta::Pin_liberty_port [pad_pin $port]] capacitance]
    row port $port input [expr { $port in $clock_ports }] [format %.4f $cap]
  }
  foreach port [names [all_outputs]] {
    row port $port output 0 0.0
  }

  # ============================================================================
  # Clock tree
  # ============================================================================

  foreach clock [all_clocks] {
    set port [clock_port $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if { [llength $pins] == 0 } {
      error "clock [get_name $clock] reaches no register"
    }
    foreach edge { rise fall } {
      set origin_min [arrival [pad_pin $port] $edge min]
      set origin_max [arrival [pad_pin $port] $edge max]
      set earliest ""
      set latest ""
      foreach pin $pins {
        set early [expr { [arrival $pin $edge min] - $origin_min }]
        set late  [expr { [arrival $pin $edge max] - $origin_max }]
        if { $earliest == "" || $early < $earliest } { set earliest $early }
        if { $latest == "" || $late > $latest } { set latest $late }
      }
      row arc $port - min_clock_tree_path $edge min - [ns $earliest] - -
      row arc $port - max_clock_tree_path $edge max - [ns $latest] - -
    }
  }

  # ============================================================================
  # Inputs: setup and hold
  # ============================================================================

  set skipped {}
  foreach port [names [all_inputs]] {
    if { $port in $clock_ports || [[[$block findBTerm $port] getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach clock [all_clocks] {
      set related [clock_port $clock]
      foreach clock_edge { rise fall } {
        foreach { check min_max } { setup max hold min } {
          foreach edge { rise fall } {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -${clock_edge}_to $clock \
                        -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
              if { [$end is_path_delay] } {
                lappend skipped "$port ($check)"
                continue
              }
              if { ![$end is_check] } {
                error "$check path from $port ends in neither a check nor a path delay"
              }
              set data [expr { [sta::time_sta_ui [$end data_arrival_time]] - [arrival [pad_pin $port] $edge $min_max] }]
              set clock_min_max [expr { $min_max == "max" ? "min" : "max" }]
              set clock_delay [expr { [sta::time_sta_ui [$end target_clk_delay]] \
                                      - [arrival [pad_pin $related] $clock_edge $clock_min_max] }]
              set margin [sta::time_sta_ui [$end margin]]
              if { $check == "setup" } {
                set value [expr { $data + $margin - $clock_delay }]
              } else {
                set value [expr { $clock_delay + $margin - $data }]
              }
              if { $worst == "" || $value > $worst } {
                set worst $value
              }
            }
            if { $worst != "" } {
              set type [expr { $clock_edge == "rise" ? "${check}_rising" : "${check}_falling" }]
              row arc $port $related $type $edge $min_max - [ns $worst] - -
            }
          }
        }
      }
    }
  }

  # ============================================================================
  # Outputs: clock to output
  # ============================================================================

  # At each load of the views' tables and at the load of the constraints
  set constraint_load {}
  foreach port [names [all_outputs]] {
    dict set constraint_load $port [expr { [sta::port_ext_pin_cap [get_ports $port] max] * 1e12 }]
  }
  foreach load [concat $loads constraint] {
    foreach port [dict keys $constraint_load] {
      set_load [expr { $load == "constraint" ? [dict get $constraint_load $port] : $load }] [get_ports $port]
    }
    sta::find_timing -full_update
    foreach port [dict keys $constraint_load] {
      set load_pf [format %.3f [expr { $load == "constraint" ? [dict get $constraint_load $port] : $load }]]
      set kind [expr { $load == "constraint" ? "constraint" : "table" }]
      foreach clock [all_clocks] {
        set related [clock_port $clock]
        foreach clock_edge { rise fall } {
          set type [expr { $clock_edge == "rise" ? "rising_edge" : "falling_edge" }]
          foreach edge { rise fall } {
            foreach min_max { max min } {
              set ends [find_timing_paths -${clock_edge}_from $clock -${edge}_to [get_ports $port] \
                          -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
              foreach end $ends {
                if { [$end is_path_delay] } {
                  lappend skipped "$port ($min_max)"
                  continue
                }
                if { ![$end is_output_delay] } {
                  error "path to $port is no output delay check"
                }
                set value [expr { [sta::time_sta_ui [$end data_arrival_time]] \
                                  - [arrival [pad_pin $related] $clock_edge $min_max] }]
                set slew [get_property [sta::get_port_pin [get_ports $port]] slew_${min_max}_$edge]
                row arc $port $related $type $edge $min_max $load_pf [ns $value] [ns $slew] $kind
              }
            }
          }
        }
      }
    }
  }

  # ============================================================================
  # Table
  # ============================================================================

  set view [open $out_file w]
  puts $view "# Generated by port_arcs.tcl: flat timing of the port arcs, mode $mode, $corner corner; do not edit"
  puts $view [join {record port related type edge min_max load_pf value transition kind} \t]
  puts $view "# port rows: record port direction clock capacitance_pf"
  foreach line $rows {
    puts $view $line
  }
  foreach item [lsort -unique $skipped] {
    puts $view [join [list bounded {*}[split [string map {" (" " " ")" ""} $item]]] \t]
  }
  close $view
  puts "wrote $out_file: [llength $rows] rows, [llength [lsort -unique $skipped]] bounded by path delays only"
} on error message {
  puts "FAIL port_arcs: $message"
  exit 1
}
