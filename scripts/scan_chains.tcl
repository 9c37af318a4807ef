# ------------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced from scan_in to scan_out
# ------------------------------------------------------------------------------

set with_timing 1

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set out_file [expr { [info exists ::env(CHAINS_OUT)] ? $::env(CHAINS_OUT) : "" }]
  if { $out_file == "" } {
    error "CHAINS_OUT is not set"
  }
  set lockup_pattern scan_lockup_*

  # ============================================================================
  # Cells
  # ============================================================================

  proc is_scan_flop { inst } {
    expr { [$inst findITerm SCD] != "NULL" && [$inst findITerm CLK] != "NULL" }
  }

  proc lib_cell_property { inst property } {
    set master [[$inst getMaster] getName]
    if { ![info exists ::lib_property($master,$property)] } {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      set ::lib_property($master,$property) [expr { $cell != "" && [get_property $cell $property] }]
    }
    return $::lib_property($master,$property)
  }

  proc output_net { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc pin_net { inst pin } {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      return NULL
    }
    return [$iterm getNet]
  }

  # The pad cell on the net of a port
  proc port_pad { port } {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "port $port is missing from the layout"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        return [$iterm getInst]
      }
    }
    error "port $port reaches no pad cell"
  }

  # ============================================================================
  # Chain stops
  # ============================================================================

  # The next stops on a scan net: scan data pins of flops, data pins of lockup
  # latches and scan_out pads, each with the number of inverters passed. The
  # repair step rebuffers some scan nets with inverter pairs, and hold and
  # repair buffers sit on others, so both are passed through.
  proc stops { net { inversions 0 } } {
    set found {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if { $pin == "SCD" && [is_scan_flop $inst] } {
        lappend found [list flop $inst $inversions]
      } elseif { $pin == "D" && [string match $::lockup_pattern [$inst getName]] } {
        lappend found [list lockup $inst $inversions]
      } elseif { $pin == "c2p" && [info exists ::scan_out_pad($inst)] } {
        lappend found [list pad $inst $inversions]
      } elseif { [output_net $inst] == "NULL" } {
        continue
      } elseif { $pin == "A" && [string match scan_out_gate* [$inst getName]] } {
        lappend found {*}[stops [output_net $inst] $inversions]
      } elseif { [lib_cell_property $inst is_buffer] } {
        lappend found {*}[stops [output_net $inst] $inversions]
      } elseif { [lib_cell_property $inst is_inverter] } {
        lappend found {*}[stops [output_net $inst] [expr { $inversions + 1 }]]
      }
    }
    return $found
  }

  # ============================================================================
  # Clocks
  # ============================================================================

  # A clock tree is named after the first cell above the flop's clock pin that
  # is neither a buffer, an inverter nor a bank gate: a regional gate, a clock
  # mux or a pad.
  proc tree_of { net } {
    set key [$net getName]
    if { [info exists ::tree($key)] } {
      return $::tree($key)
    }
    set source -
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver != "NULL" } {
      if { [lib_cell_property $driver is_buffer] || [lib_cell_property $driver is_inverter] } {
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
            set source [tree_of [$iterm getNet]]
          }
        }
      } elseif { [[$driver getMaster] getName] == "sg13g2_slgcp_1" && ![string match *u_gate_* [$driver getName]] } {
        set source [tree_of [[$driver findITerm CLK] getNet]]
      } else {
        set source [$driver getName]
      }
    }
    set ::tree($key) $source
    return $source
  }

  proc clock_at { inst pin_name } {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if { [llength $pin] != 1 } {
      error "pin $pin_name of [$inst getName] not found"
    }
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if { [llength $names] == 0 } {
      return none
    }
    return [join $names +]
  }

  # ============================================================================
  # Trace
  # ============================================================================

  set failures {}
  set chains {}
  for { set chain 0 } { [$block findBTerm "scan_out\[$chain\]"] != "NULL" } { incr chain } {
    set scan_out_pad([port_pad "scan_out\[$chain\]"]) $chain
  }
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set out_pad  [port_pad $scan_out]
    set net      [pin_net [port_pad $scan_in] p2c]
    set last     $scan_in
    set members  {}
    set lockups  {}
    set problem  ""
    while { 1 } {
      set found {}
      if { $net != "NULL" } {
        set found [stops $net]
      }
      if { [llength $found] == 0 } {
        set problem "chain $chain stops at $last before $scan_out"
        break
      }
      if { [llength $found] > 1 } {
        set names [lmap stop $found { [lindex $stop 1] getName }]
        set problem "chain $chain forks after $last into [join $names {, }]"
        break
      }
      lassign [lindex $found 0] kind inst inversions
      if { $inversions % 2 } {
        lappend inverted($chain) $last
      }
      if { $kind == "pad" } {
        if { $inst != $out_pad } {
          set problem "chain $chain reaches [$inst getName] instead of $scan_out"
        }
        break
      }
      if { [info exists on_chain($inst)] } {
        set problem "chain $chain meets [$inst getName] a second time"
        break
      }
      set on_chain($inst) $chain
      if { $kind == "flop" } {
        lappend members $inst
      } else {
        lappend lockups [list [llength $members] $inst]
      }
      set last [$inst getName]
      set net [pin_net $inst Q]
    }
    if { $problem != "" } {
      lappend failures $problem
    }
    lappend chains [list $chain $scan_in $scan_out $members $lockups]
  }
  if { [llength $chains] == 0 } {
    error "no scan_in port in the layout"
  }

  set missed 0
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] && ![info exists on_chain($inst)] } {
      incr missed
    }
  }
  if { $missed > 0 } {
    lappend failures "$missed scan flops lie on no chain"
  }

  # ============================================================================
  # View
  # ============================================================================

  # Each run of flops on one clock tree is a segment. Lockup latches are
  # listed between the segments they join.
  if { [llength $failures] == 0 } {
    set view [open $out_file w]
    puts $view "# Generated by make views from the routed layout; do not edit"
    puts $view "# Clocks are those of [file tail $sdc_file]; a segment is a run of flops on one clock tree."
    foreach entry $chains {
      lassign $entry chain scan_in scan_out members lockups
      puts $view ""
      puts $view [format "chain %d  %s to %s  %d flops  %d lockup latch%s" $chain $scan_in $scan_out \
        [llength $members] [llength $lockups] [expr { [llength $lockups] == 1 ? "" : "es" }]]
      set segments {}
      set index 1
      foreach inst $members {
        set key [list [clock_at $inst CLK] [tree_of [pin_net $inst CLK]]]
        if { [llength $segments] == 0 || [lindex $segments end 0] != $key } {
          lappend segments [list $key $index $index]
        }
        lset segments end 2 $index
        incr index
      }

      # Lockup latches are listed after the flop that feeds them.
      set lines {}
      foreach segment $segments {
        lassign $segment key first last
        lappend lines [list $first 0 [format "  %-18s %-10s %s" "$first to $last" {*}$key]]
      }
      foreach lockup $lockups {
        lassign $lockup after latch
        lappend lines [list $after 1 [format "  %-18s %-10s %s" "lockup after $after" \
          [clock_at $latch GATE_N] [$latch getName]]]
      }
      if { [info exists inverted($chain)] } {
        puts $view "  data is inverted after [join $inverted($chain) {, }]"
      }
      puts $view [format "  %-18s %-10s %s" flops clock "clock tree or latch"]
      foreach line [lsort -integer -index 0 [lsort -integer -index 1 $lines]] {
        puts $view [lindex $line 2]
      }
    }
    close $view
    puts "wrote $out_file: [llength $chains] chains"
  }
  verdict scan_chains $failures
} on error message {
  puts "FAIL scan_chains: $message"
  exit 1
}
