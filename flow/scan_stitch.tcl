# ------------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains stitched by location
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block lockup_master tiehi_master lockups

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 4
set band_height [ord::microns_to_dbu 60.0]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master  [$db findMaster sg13g2_tiehi]

# ==============================================================================
# Net queries
# ==============================================================================

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# A clock tree is named by the net found when the clock pin is traced back
# through plain buffers to the regional gate, mux or pad that starts it. Bank
# gates are passed through, since they are open in scan shift and their
# registers are balanced against the rest of their region.
proc clock_root { net } {
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_[0-9]+$} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { $master == "sg13g2_slgcp_1" && ![string match *u_gate_* [$inst getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

# ==============================================================================
# Scan flops
# ==============================================================================

set flops {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  [$inst findITerm SCD] disconnect
  lappend flops $inst
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 831 "Only [llength $flops] scan flops found."
}

# Clock nets are traced once each, since they have thousands of loads.
foreach inst $flops {
  set clock_net [pin_net $inst CLK]
  set key [$clock_net getName]
  if { ![info exists root_of($key)] } {
    set root_of($key) [clock_root $clock_net]
  }
  set root($inst) $root_of($key)
}

# A flop whose Q drives only the D pin of one flop on the same clock is taken
# for a synchroniser's first stage, and never ends a chain.
foreach inst $flops {
  set loads {}
  foreach iterm [[pin_net $inst Q] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set first_stage($inst) 0
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    set next [$load getInst]
    if { [[$load getMTerm] getName] == "D" && [info exists root($next)]
         && $root($next) == $root($inst) } {
      set first_stage($inst) 1
    }
  }
}

# ==============================================================================
# Order
# ==============================================================================

# Flops are grouped by clock tree, groups run from west to east, and each group
# is walked in horizontal bands that alternate direction.
foreach inst $flops {
  lappend members($root($inst)) $inst
}
set groups {}
foreach name [array names members] {
  set sum 0
  foreach inst $members($name) {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend groups [list $name [expr { $sum / [llength $members($name)] }]]
}

# A synchroniser's first stage is stitched right ahead of the flop it feeds,
# so that its output still reaches that flop alone; the two travel as one unit.
foreach inst $flops {
  if { $first_stage($inst) } {
    foreach iterm [[pin_net $inst Q] getITerms] {
      if { [$iterm isInputSignal] } {
        set ::follower($inst) [$iterm getInst]
      }
    }
    set followed($::follower($inst)) 1
  }
}

# The hook runs inside a procedure of the flow, so the table is global.
proc unit_of { head } {
  set unit [list $head]
  set inst $head
  while { [info exists ::follower($inst)] && [lsearch -exact $unit $::follower($inst)] < 0 } {
    set inst $::follower($inst)
    lappend unit $inst
  }
  return $unit
}

set units {}
foreach group [lsort -integer -index 1 $groups] {
  set keyed {}
  foreach inst $members([lindex $group 0]) {
    if { [info exists followed($inst)] } {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $inst $band $along]
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend units [unit_of [lindex $item 0]]
  }
}

# ==============================================================================
# Chains
# ==============================================================================

set total 0
foreach unit $units {
  incr total [llength $unit]
}

# Chains are cut between units, as near an even share of the flops as they fall.
set chain 0
set members_of(0) {}
set placed 0
foreach unit $units {
  set share [expr { ($chain + 1) * $total / double($chain_count) }]
  if { $chain < $chain_count - 1 && $placed + [llength $unit] / 2.0 > $share } {
    incr chain
    set members_of($chain) {}
  }
  lappend members_of($chain) {*}$unit
  incr placed [llength $unit]
}
if { $chain != $chain_count - 1 } {
  utl::error FLW 832 "Only [expr { $chain + 1 }] chains could be filled."
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { $first_stage([lindex $members_of($chain) end]) } {
    utl::error FLW 834 "Chain $chain ends on a synchroniser's first stage."
  }
}

# ==============================================================================
# Stitch
# ==============================================================================

# A lockup latch takes the launching flop's clock. Behind a bank gate it
# takes the clock above the gate, which is open in scan shift and a gate
# delay earlier, so that the gate keeps its eight loads.
proc launch_clock { flop } {
  set net    [pin_net $flop CLK]
  set driver [driver_of $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && ![string match *u_gate_* [$inst getName]] } {
      return [pin_net $inst CLK]
    }
  }
  return $net
}

# A chain that moves to another clock tree passes through a lockup latch,
# open while the launching clock is low, so the capture edge of the next
# tree never races the launch.
set lockups 0

proc add_lockup { from to } {
  global block lockup_master tiehi_master lockups
  set name "scan_lockup_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie   [odb::dbInst_create $block $tiehi_master "${name}_tie"]
  set reset_net [odb::dbNet_create $block "${name}_reset"]
  set out_net   [odb::dbNet_create $block "${name}_q"]
  [$tie   findITerm L_HI]    connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm D]       connect [pin_net $from Q]
  [$latch findITerm GATE_N]  connect [launch_clock $from]
  [$latch findITerm Q]       connect $out_net
  [$to    findITerm SCD]     connect $out_net
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return [list $latch $tie]
}

set out_gate_master [$db findMaster sg13g2_and2_1]
set scan_en_net [pin_net [$block findInst pad_scan_en] p2c]

set hand_made {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_pad  [$block findInst pad_scan_in$chain]
  set out_pad [$block findInst pad_scan_out$chain]
  set first [lindex $members_of($chain) 0]
  [$first findITerm SCD] connect [pin_net $in_pad p2c]

  set previous $first
  foreach inst [lrange $members_of($chain) 1 end] {
    if { $root($inst) == $root($previous) } {
      [$inst findITerm SCD] connect [pin_net $previous Q]
    } else {
      lappend hand_made {*}[add_lockup $previous $inst]
    }
    set previous $inst
  }

  # scan_out is tied low in the RTL. The chain end reaches its pad through an
  # AND gate with scan_en, so that the pad stays low in functional mode instead
  # of driving its 10 pF board load with the last flop's data. The tie cell
  # goes once it drives nothing.
  set gate     [odb::dbInst_create $block $out_gate_master "scan_out_gate$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gate${chain}_x"]
  [$gate findITerm A] connect [pin_net $previous Q]
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm X] connect $gate_net
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend hand_made $gate

  set out_pin [$out_pad findITerm c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $gate_net
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}

if { [llength $hand_made] > 0 } {
  set_dont_touch [get_cells [lmap inst $hand_made { $inst getName }]]
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members_of($chain)]"
  foreach inst $members_of($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report

set first_stages [llength [lsearch -all [array get first_stage] 1]]
utl::info FLW 833 "Stitched $total scan flops into $chain_count chains with $lockups lockup latches;\
  $first_stages synchroniser first stages kept off the chain ends."

# Constraints again
# The scan data pins did not exist when the constraints were first read, so
# their crossing bounds are applied only now.
read_sdc $::env(FUNCTIONAL_SDC_FILE)
