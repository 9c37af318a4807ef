# ------------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay, skew and trunk arrival of the clocks
# ------------------------------------------------------------------------------

set with_timing 1

try {
  source [file join [file dirname [info script]] read_design.tcl]

  # ============================================================================
  # Targets
  # ============================================================================

  set core_clock         CORE_CLK
  set port_clocks        {RXCLK_A TXCLK_A RXCLK_B TXCLK_B REFCLK_C}
  set gate_count         5
  set core_insertion_max 3.5
  set core_skew_max      0.6
  set trunk_max          1.6
  set trunk_spread_max   0.15
  set port_insertion_max 3.5
  set port_skew_max      0.5
  set refclk_window      {1.0 1.8}
  set sram_lead_min      [dict get {slow 0.05 fast 0.02} $corner]

  # Tree figures are nominal, so the constraints' OCV derates are taken off.
  unset_timing_derate
  sta::find_timing -full_update

  # ============================================================================
  # Arrivals
  # ============================================================================

  proc arrival { pin } {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path == "NULL" || $path == "" } {
      error "no clock arrives at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # A clock is measured from the pin of the pad cell on its source port.
  proc pad_pin { clock } {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "clock $clock has no source port in the layout"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    error "clock port [get_full_name $port] reaches no pad cell"
  }

  proc clock_of { pin } {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if { [llength $names] > 1 } {
      error "[get_full_name $pin] is reached by the clocks $names"
    }
    return $names
  }

  foreach clock [concat $core_clock $port_clocks] {
    if { [llength [get_clocks -quiet $clock]] != 1 } {
      error "clock $clock is not defined"
    }
    set origin($clock) [arrival [pad_pin $clock]]
    set sinks($clock) {}
  }

  # ============================================================================
  # Sinks
  # ============================================================================

  # Flops
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_clock_gate] || [get_property $cell is_memory] } {
      continue
    }
    set clock [clock_of $pin]
    if { [info exists sinks($clock)] } {
      lappend sinks($clock) $pin
    }
  }

  # SRAM clock pins that carry a clock (the BIST clocks are tied)
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    lappend macros $inst
    foreach pin [get_pins -quiet "[$inst getName]/*CLK"] {
      set clock [clock_of $pin]
      if { $clock == $core_clock } {
        lappend sinks($clock) $pin
      } elseif { $clock != "" } {
        error "SRAM pin [get_full_name $pin] is clocked by $clock"
      }
    }
  }

  # ============================================================================
  # Trees
  # ============================================================================

  set failures {}

  proc tree { clock } {
    upvar sinks sinks origin origin
    if { [llength $sinks($clock)] == 0 } {
      error "clock $clock reaches no flop"
    }
    set delays [lmap pin $sinks($clock) { expr { [arrival $pin] - $origin($clock) } }]
    set low  [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    puts [format "%-9s sinks %6d   insertion %5.3f to %5.3f ns   skew %5.3f ns" \
      $clock [llength $delays] $low $high [expr { $high - $low }]]
    return [list $low $high]
  }

  puts "clock tree figures measured from the pad pin of each clock"
  lassign [tree $core_clock] low high
  if { $high > $core_insertion_max } {
    lappend failures [format "%s insertion %.3f ns over %.1f" $core_clock $high $core_insertion_max]
  }
  if { $high - $low > $core_skew_max } {
    lappend failures [format "%s skew %.3f ns over %.2f" $core_clock [expr { $high - $low }] $core_skew_max]
  }

  foreach clock $port_clocks {
    lassign [tree $clock] low high
    if { $high > $port_insertion_max } {
      lappend failures [format "%s insertion %.3f ns over %.1f" $clock $high $port_insertion_max]
    }
    if { $high - $low > $port_skew_max } {
      lappend failures [format "%s skew %.3f ns over %.2f" $clock [expr { $high - $low }] $port_skew_max]
    }
    if { $clock == "REFCLK_C" && $corner == "slow" } {
      lassign $refclk_window window_low window_high
      if { $low < $window_low || $high > $window_high } {
        lappend failures [format "REFCLK_C tree %.3f to %.3f ns outside %.1f to %.1f" $low $high $window_low $window_high]
      }
    }
  }

  # ============================================================================
  # Trunk
  # ============================================================================

  set gates {}
  foreach inst [$block getInsts] {
    if { [string match *u_gate_* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      lappend gates [$inst getName]
    }
  }
  if { [llength $gates] != $gate_count } {
    error "found [llength $gates] regional gates, not $gate_count"
  }

  set trunk {}
  foreach gate [lsort $gates] {
    set delay [expr { [arrival [get_pins $gate/CLK]] - $origin($core_clock) }]
    lappend trunk $delay
    puts [format "trunk     %-40s %5.3f ns" $gate $delay]
  }
  set spread [expr { [tcl::mathfunc::max {*}$trunk] - [tcl::mathfunc::min {*}$trunk] }]
  puts [format "trunk     latest %5.3f ns   spread %5.3f ns" [tcl::mathfunc::max {*}$trunk] $spread]
  if { [tcl::mathfunc::max {*}$trunk] > $trunk_max } {
    lappend failures [format "trunk arrival %.3f ns over %.1f" [tcl::mathfunc::max {*}$trunk] $trunk_max]
  }
  if { $spread > $trunk_spread_max } {
    lappend failures [format "trunk spread %.3f ns over %.2f" $spread $trunk_spread_max]
  }

  # ============================================================================
  # SRAM clocks against their read data flops
  # ============================================================================

  # The wrappers read a two-port macro on port B and a single-port one on
  # port A, and name their read data flops read_data.
  if { [llength $macros] == 0 } {
    error "no SRAM macro in the layout"
  }
  foreach inst $macros {
    set name [$inst getName]
    set read_pin [get_pins -quiet $name/B_CLK]
    if { [llength $read_pin] == 0 } {
      set read_pin [get_pins $name/A_CLK]
    }
    set prefix [string range $name 0 end-[string length u_macro]]
    set flops {}
    foreach candidate [$block getInsts] {
      if { [string match ${prefix}read_data* [$candidate getName]] && [[$candidate getMaster] getType] == "CORE" } {
        set clock_pin [get_pins -quiet "[$candidate getName]/CLK"]
        if { [llength $clock_pin] == 1 } {
          lappend flops [arrival $clock_pin]
        }
      }
    }
    if { [llength $flops] == 0 } {
      error "no read data flops found for $name"
    }
    set sram_arrival [arrival $read_pin]
    set earliest [tcl::mathfunc::min {*}$flops]
    set lead [expr { $earliest - $sram_arrival }]
    puts [format "sram      %-40s clock %5.3f ns   %3d read flops from %5.3f ns   lead %6.3f ns" \
      [get_full_name $read_pin] [expr { $sram_arrival - $origin($core_clock) }] [llength $flops] \
      [expr { $earliest - $origin($core_clock) }] $lead]
    if { $lead < $sram_lead_min } {
      lappend failures [format "%s leads its read data flops by %.3f ns, under %.2f" $name $lead $sram_lead_min]
    }
  }

  verdict clock_tree $failures
} on error message {
  puts "FAIL clock_tree: $message"
  exit 1
}
