# ------------------------------------------------------------------------------
# recover.tcl  Recovery of buffers and sizes that no path and no rule needs
# ------------------------------------------------------------------------------

# Sourced by route_global_post.tcl after the global-route repairs, with the
# global routes in place and both modes loaded (RedBox Specification, section
# 11.9). The recovery gives the setup slack beyond the repair margin back as
# area: it removes buffers and sizes cells down, and keeps the hold margin.
#
# It never touches the clock network, a net whose global route is longer than
# RECOVER_NET_MAX um, a net into an SRAM input, or the nets of the trees behind
# scan_en and test_mode, which both modes hold constant: the cells on those
# nets are held (dont_touch) while it runs. Each net that it changes is then
# judged with scan_en and test_mode free in both modes, at both corners: its
# slew and load must stay under their limits times RECOVER_LOAD_RATIO, the
# lowest ratio of estimated to extracted load that the repair comparison has
# shown, and its fanout within the limit. A round whose changes break that on
# some net is taken back whole, the cells of those nets are held as well, and
# the round is run again, up to RECOVER_ROUNDS times.

global recover_block recover_ratio

set recover_block [ord::get_db_block]
set recover_ratio $::env(RECOVER_LOAD_RATIO)
set recover_length_max $::env(RECOVER_NET_MAX)
set recover_rounds $::env(RECOVER_ROUNDS)

# ==============================================================================
# Helpers
# ==============================================================================

proc recover_signal_nets { } {
  global recover_block
  set nets {}
  foreach net [$recover_block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# Global-route length of every signal net, in um
proc recover_route_lengths { nets } {
  set file [file join $::env(REPORTS_DIR) 5_1_grt_recover_lengths.txt]
  report_wire_length -net [lmap net $nets { $net getName }] -global_route -file $file
  set lengths [dict create]
  set channel [open $file]
  set header [gets $channel]
  if { ![string match "tool net total_wl*" $header] } {
    error "recover: unexpected header in $file: $header"
  }
  while { [gets $channel line] >= 0 } {
    # tool, net, length and pin count; only global routes are asked for.
    # Names keep their escapes, as the database gives them.
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] != 4 || [lindex $fields 0] != "grt:" || ![string is double -strict [lindex $fields 2]] } {
      error "recover: unparsed line in $file: $line"
    }
    dict set lengths [lindex $fields 1] [lindex $fields 2]
  }
  close $channel
  return $lengths
}

proc recover_is_sram_input { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isBlock] && [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

proc recover_is_clock { net } {
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
  }
  set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
  foreach pin $pins {
    if { [get_property $pin is_clock] } {
      return 1
    }
  }
  return 0
}

# Nets of the buffer trees behind a port, the port's own net included
proc recover_port_tree { port } {
  global recover_block
  set bterm [$recover_block findBTerm $port]
  if { $bterm == "NULL" } {
    error "recover: no port $port"
  }
  # The pad's core-side output drives the tree.
  set nets {}
  set pending {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        lappend pending [$other getNet]
      }
    }
  }
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { [lsearch -exact $nets $net] >= 0 } {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]] } {
        continue
      }
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  return $nets
}

# Signal pins and masters of every cell, and the pins of every net, to find
# what a round changed
proc recover_census { } {
  global recover_block
  set census [dict create]
  foreach net [recover_signal_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[[[$iterm getInst] getMaster] getName]"
    }
    dict set census [$net getName] [lsort $pins]
  }
  return $census
}

# Worst ratio of value to limit on a net at every scene, for slew and load,
# and the worst fanout over its limit, from the checks that STA reports
proc recover_net_checks { net_name } {
  set worst_slew 0.0
  set worst_cap 0.0
  set worst_fanout -1e9
  foreach scene [get_scenes] {
    set report [sta::with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -net $net_name -scenes $scene
    }]
    set kind ""
    foreach line [split $text \n] {
      if { [regexp {^max (slew|capacitance|fanout)} $line -> found] } {
        set kind $found
        continue
      }
      if { ![regexp {^\S+\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)} $line -> limit value] } {
        continue
      }
      switch -- $kind {
        slew        { set worst_slew [expr { max($worst_slew, $value / $limit) }] }
        capacitance { set worst_cap [expr { max($worst_cap, $value / $limit) }] }
        fanout      { set worst_fanout [expr { max($worst_fanout, $value - $limit) }] }
        default     { error "recover: check line without a kind on $net_name: $line" }
      }
    }
  }
  return [list $worst_slew $worst_cap $worst_fanout]
}

proc recover_free_modes { } {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
  set_mode func
}

proc recover_hold_modes { } {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
    set_case_analysis $value [get_ports test_mode]
  }
  set_mode func
}

# ==============================================================================
# Held cells
# ==============================================================================

set nets [recover_signal_nets]
set lengths [recover_route_lengths $nets]
set held_nets [dict create]
set counts [dict create clock 0 long 0 sram 0 constant 0]
foreach net [concat [recover_port_tree scan_en] [recover_port_tree test_mode]] {
  dict set held_nets [$net getName] constant
}
foreach net $nets {
  set name [$net getName]
  if { [dict exists $held_nets $name] } {
    continue
  }
  if { [recover_is_clock $net] } {
    dict set held_nets $name clock
  } elseif { [recover_is_sram_input $net] } {
    dict set held_nets $name sram
  } elseif { ![dict exists $lengths $name] || [dict get $lengths $name] > $recover_length_max } {
    # A net that the report leaves out is held as if long.
    dict set held_nets $name long
  }
}
dict for {name reason} $held_nets {
  dict incr counts $reason
}
utl::info FLW 880 "Recovery holds the cells on [dict size $held_nets] nets: [dict get $counts clock] clock, [dict get $counts long] over $recover_length_max um, [dict get $counts sram] into SRAMs, [dict get $counts constant] behind scan_en and test_mode."

# Cells already held by the flow (the clock tree) stay held afterwards.
set held_cells [dict create]
proc recover_hold_net { name } {
  global recover_block
  upvar 1 held_cells held_cells
  set net [$recover_block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isBlock] || [$inst isPad] || [dict exists $held_cells [$inst getName]] } {
      continue
    }
    dict set held_cells [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
dict for {name reason} $held_nets {
  recover_hold_net $name
}

# ==============================================================================
# Rounds
# ==============================================================================

set before [recover_census]
set kept 0
for { set round 1 } { $round <= $recover_rounds } { incr round } {
  begin_trial
  repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -match_cell_footprint
  set after [recover_census]

  # Nets whose pins or whose cells' masters changed
  set changed {}
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      lappend changed $name
    }
  }

  recover_free_modes
  set breaking {}
  foreach name $changed {
    lassign [recover_net_checks $name] slew cap fanout
    if { $slew > $recover_ratio || $cap > $recover_ratio || $fanout > 0 } {
      lappend breaking $name
    }
  }
  recover_hold_modes

  if { ![llength $breaking] } {
    end_trial -keep
    set kept 1
    utl::info FLW 881 "Recovery round $round kept: [llength $changed] nets changed, each within [expr { round(100 * $recover_ratio) }]% of its slew and load limits with scan_en and test_mode free."
    break
  }
  end_trial -undo
  utl::info FLW 882 "Recovery round $round taken back: [llength $breaking] of [llength $changed] changed nets over [expr { round(100 * $recover_ratio) }]% of a limit; their cells are held in the next round."
  # The nets that broke the rule, and the nets of the removed buffers that
  # merged into them, are held by their cells.
  foreach name $breaking {
    if { [$recover_block findNet $name] != "NULL" } {
      recover_hold_net $name
    }
    foreach entry [expr { [dict exists $after $name] ? [dict get $after $name] : {} }] {
      set inst [$recover_block findInst [lindex [split $entry /] 0]]
      if { $inst != "NULL" && ![dict exists $held_cells [$inst getName]] } {
        dict set held_cells [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
      }
    }
  }
}
if { !$kept } {
  utl::warn FLW 883 "Recovery kept nothing: every one of $recover_rounds rounds broke the rule on some net."
}

# ==============================================================================
# Release
# ==============================================================================

dict for {name was} $held_cells {
  set inst [$recover_block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch $was
  }
}
dict for {name reason} $held_nets {
  set net [$recover_block findNet $name]
  if { $net != "NULL" } {
    $net setDoNotTouch 0
  }
}
