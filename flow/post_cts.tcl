# ------------------------------------------------------------------------------
# post_cts.tcl  SRAM clock pins, tree balance and timing repair
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block dbu tree_cells roots root tests mux tree_window trim_masters pad_master

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Sizes and margins
# ==============================================================================

set max_fanout    8
set tree_window   0.05                     ;# ns, spread of tree means here
set pad_master    sg13g2_buf_8
set trim_masters  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ==============================================================================
# Tree helpers
# ==============================================================================

set tree_cells {}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# The tree builder uses inverters as well as buffers.
proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  return [[$inst getFirstOutput] getNet]
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# Gates that synthesis put in front of register banks, below the regional ones
proc is_bank_gate { inst } {
  return [expr { [[$inst getMaster] getName] == "sg13g2_slgcp_1"
                 && ![regexp {u_clocks\.u_gate_[a-z_]+\.} [$inst getName]] }]
}

# Clock pins of registers and SRAMs below a net, through the tree's buffers
# and, unless told otherwise, through the bank gates.
proc tree_sinks { net { through_gates 1 } } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend nets [output_net $inst]
      } elseif { [is_bank_gate $inst] } {
        if { $through_gates && [[$iterm getMTerm] getName] == "CLK" } {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Buffers of the tree below a net that drive register clock pins.
proc leaf_buffers { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { ![is_buffer $inst] } {
        continue
      }
      set out_net [output_net $inst]
      lappend nets $out_net
      foreach load [loads $out_net] {
        if { ![is_buffer [$load getInst]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc spread { iterms } {
  set low  1e9
  set high 0.0
  set sum  0.0
  foreach iterm $iterms {
    set value [arrival $iterm]
    set low  [expr { min($low, $value) }]
    set high [expr { max($high, $value) }]
    set sum  [expr { $sum + $value }]
  }
  return [list $low $high [expr { $sum / max(1, [llength $iterms]) }]]
}

# A buffer that takes over every load of a net, placed beside its driver.
proc buffer_after { net name master } {
  global block dbu tree_cells roots root tests mux tree_window trim_masters pad_master
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  foreach iterm [loads $net] {
    $iterm connect $out_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out_net
  lappend tree_cells $inst
  return $inst
}

# ==============================================================================
# Tree roots
# ==============================================================================

set regions {}
foreach inst [$block getInsts] {
  if { [regexp {u_clocks\.u_gate_([a-z_]+)\.} [$inst getName] -> region] } {
    lappend regions $region
    set root($region) [[$inst findITerm GCLK] getNet]
  }
}
set root(free) [$block findNet clock_free_tap_net]
set roots [concat $regions free]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# Each SRAM clock pin is hung in the tree beside the registers nearest to it.
# The cells from the lowest net above them that has a free load down to their
# leaf are copied in order, which keeps the polarity of the inverters, less
# the last buffer or pair of inverters. The SRAM is so clocked one or two
# stages ahead of those registers.
proc cells_above { leaf root_net } {
  set cells [list $leaf]
  while { [[$leaf findITerm A] getNet] != $root_net } {
    set leaf [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set cells [linsert $cells 0 $leaf]
  }
  return $cells
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name gate_name
  set iterm    [[$block findInst $inst_name] findITerm $pin_name]
  set root_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  lassign [$iterm getAvgXY] - pin_x pin_y

  set best {}
  set best_cost 1e18
  foreach leaf [leaf_buffers $root_net] {
    set cells [cells_above $leaf $root_net]
    set copies {}
    for { set level [expr { [llength $cells] - 1 }] } { $level >= 0 } { incr level -1 } {
      set net [[[lindex $cells $level] findITerm A] getNet]
      if { [llength [loads $net]] >= $max_fanout } {
        continue
      }
      set copies  [lrange $cells $level end]
      set masters [lmap cell $copies { [$cell getMaster] getName }]
      set buffers [lsearch -all -regexp $masters {_buf_}]
      if { [llength $buffers] } {
        set copies [lreplace $copies [lindex $buffers end] [lindex $buffers end]]
        break
      } elseif { [llength $copies] >= 2 } {
        set copies [lrange $copies 0 end-2]
        break
      }
      set copies {}
    }
    if { $level < 0 } {
      continue
    }
    lassign [$leaf getLocation] x y
    set cost [expr { [llength $copies] * 1e12 + abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $cost < $best_cost } {
      set best [list $net $copies]
      set best_cost $cost
    }
  }
  if { $best == {} } {
    utl::error FLW 861 "No tree net with a free load for $inst_name/$pin_name."
  }

  lassign $best net copies
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  set count [llength $copies]
  set level 0
  foreach cell $copies {
    incr level
    set x [expr { round($from_x + ($pin_x - $from_x) * $level / double($count)) }]
    set y [expr { round($from_y + ($pin_y - $from_y) * $level / double($count)) }]
    set name clock_sram_${index}_$level
    set inst [odb::dbInst_create $block [$cell getMaster] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst getFirstOutput] connect $out_net
    lappend tree_cells $inst
    set net $out_net
  }
  $iterm connect $net
  incr index
}
detailed_placement

# ==============================================================================
# Bank gate spans
# ==============================================================================

# A bank gate is the weakest clock driver, and one enable can serve registers
# of distant logic. In the first release 2.0 layout two gates whose loads
# spanned 303 and 232 um (half perimeter) put 195 ps of slew on their clock
# pins at the typical corner, over the limit of 150 ps, while spans of 150 um
# stayed under it. In the second release 2.1 layout (H2) a gate 129 um from
# its four loads, a span of 174 um, put 150.12 ps on them at the typical
# corner, since the fitted wire values let the tree builder place its leaves
# with less wire resistance in hand. A gate whose net spans more than 150 um
# drives its loads through a buffer at their centre.
set bank_span_max 150.0                     ;# um

set spread_gates 0
foreach inst [$block getInsts] {
  if { ![is_bank_gate $inst] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $span <= $bank_span_max } {
    continue
  }

  set sinks [loads $net]
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr { $x + $sink_x / double([llength $sinks]) }]
    set y [expr { $y + $sink_y / double([llength $sinks]) }]
  }
  set name clock_bank_$spread_gates
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  lappend tree_cells $buffer
  incr spread_gates
  utl::info FLW 879 [format "Bank gate %s spans %.0f um and drives its %d loads through %s." \
    [$inst getName] $span [llength $sinks] $name]
}
detailed_placement

# ==============================================================================
# Bank gates
# ==============================================================================

# A bank gate hangs at the leaves of its regional tree, so its registers come
# a gate delay and a small tree later than their neighbours. Each gate whose
# registers lag the region's other registers by more than the limit is hung
# one buffer, or one pair of inverters, higher. A move that leaves the lag
# larger either way is taken back.
set bank_lag_max 0.10                       ;# ns

proc bank_gates_of { net } {
  set gates {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend nets [output_net $inst]
      } elseif { [is_bank_gate $inst] } {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc bank_lag { inst reference } {
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  if { ![llength $sinks] } {
    return 0.0
  }
  return [expr { [lindex [spread $sinks] 2] - $reference }]
}

# The net one buffer, or one pair of inverters, above a clock pin, if that net
# has room for one more load
proc net_above { iterm max_fanout } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
    return {}
  }
  set first [$driver getInst]
  set upper [[$first findITerm A] getNet]
  if { [string match *_inv_* [[$first getMaster] getName]] } {
    set driver [$upper getFirstOutput]
    if { $driver == "NULL" || ![string match *_inv_* [[[$driver getInst] getMaster] getName]] } {
      return {}
    }
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  if { [llength [loads $upper]] >= $max_fanout } {
    return {}
  }
  return $upper
}

set moved_gates 0
set left_nets {}
foreach region $regions {
  set plain {}
  foreach iterm [tree_sinks $root($region) 0] {
    if { ![[$iterm getInst] isBlock] } {
      lappend plain $iterm
    }
  }
  set gates [bank_gates_of $root($region)]
  if { ![llength $gates] || ![llength $plain] } {
    continue
  }
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    set reference [lindex [spread $plain] 2]
    set trial {}
    foreach inst $gates {
      set lag [bank_lag $inst $reference]
      if { $lag <= $bank_lag_max } {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set upper [net_above $clock_pin $max_fanout]
      if { $upper == {} } {
        continue
      }
      lappend trial [list $inst [$clock_pin getNet] $lag]
      $clock_pin disconnect
      $clock_pin connect $upper
    }
    if { ![llength $trial] } {
      break
    }
    estimate_parasitics -placement
    set reference [lindex [spread $plain] 2]
    foreach entry $trial {
      lassign $entry inst old_net old_lag
      if { abs([bank_lag $inst $reference]) >= abs($old_lag) } {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $old_net
      } else {
        incr moved_gates
        lappend left_nets [$old_net getName]
      }
    }
  }
}

# Tree cells that a move left without loads go.
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [loads $net]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set cell [$driver getInst]
    set upper [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upper
  }
}
utl::info FLW 869 "$moved_gates moves of bank clock gates up their regional trees."

# ==============================================================================
# Balance helpers
# ==============================================================================

# A buffer that takes over one load pin, placed beside that pin's cell.
proc buffer_before { iterm name master } {
  global block tree_cells
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out_net
  $iterm connect $out_net
  $net setDoNotTouch $held
  lappend tree_cells $inst
  return $inst
}

# Pads each named branch with buffers, one a round, while it is more than the
# window short of the target, and then sizes each of them in turn to come
# nearest. The measure returns name and value pairs, and the pad command adds
# one buffer to a branch.
proc balance { names target measure pad } {
  global tree_window trim_masters
  array set value [$measure]
  for { set round 0 } { $round < 40 } { incr round } {
    set padded 0
    foreach name $names {
      if { $target - $value($name) > $tree_window } {
        lappend padding($name) [$pad $name $round]
        incr padded
      }
    }
    if { $padded == 0 } {
      break
    }
    detailed_placement
    array set value [$measure]
  }

  foreach name [array names padding] {
    foreach inst $padding($name) {
      set best_master [[$inst getMaster] getName]
      set best_error  [expr { abs($target - $value($name)) }]
      foreach master $trim_masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        array set value [$measure]
        set error [expr { abs($target - $value($name)) }]
        if { $error < $best_error } {
          set best_master $master
          set best_error  $error
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_master]
      array set value [$measure]
    }
  }
  detailed_placement
}

# ==============================================================================
# Tree balance
# ==============================================================================

# The gated trees and the free tree differ in size and so in depth. Buffers
# behind the earlier roots bring their means to the latest.
proc tree_means { } {
  global roots root
  estimate_parasitics -placement
  set result {}
  foreach name $roots {
    lappend result $name [lindex [spread [tree_sinks $root($name)]] 2]
  }
  return $result
}

proc pad_tree { name round } {
  global root pad_master
  return [buffer_after $root($name) clock_tree_${name}_$round $pad_master]
}

set latest 0.0
foreach { name value } [tree_means] {
  set latest [expr { max($latest, $value) }]
}
balance $roots $latest tree_means pad_tree

# ==============================================================================
# Early bank gates
# ==============================================================================

# The tree builder allows for the delay behind each bank gate and hangs some
# gates so high that their registers come up to 0.4 ns ahead of the rest of
# their region. Such a gate gets buffers before its clock pin, one a round,
# until its registers' mean is within the limit of the region's other
# registers.
set bank_delay_master sg13g2_buf_1
set bank_delays 0
foreach region $regions {
  set plain {}
  foreach iterm [tree_sinks $root($region) 0] {
    if { ![[$iterm getInst] isBlock] } {
      lappend plain $iterm
    }
  }
  set gates [bank_gates_of $root($region)]
  if { ![llength $gates] || ![llength $plain] } {
    continue
  }
  set index 0
  foreach inst $gates {
    set gate_index($inst) [incr index]
  }
  for { set round 0 } { $round < 6 } { incr round } {
    estimate_parasitics -placement
    set reference [lindex [spread $plain] 2]
    set added 0
    foreach inst $gates {
      if { [bank_lag $inst $reference] >= -$bank_lag_max } {
        continue
      }
      set name clock_bank_${region}_$gate_index($inst)_$round
      buffer_before [$inst findITerm CLK] $name $bank_delay_master
      incr added
      incr bank_delays
    }
    if { !$added } {
      break
    }
    detailed_placement
  }
}
utl::info FLW 870 "$bank_delays buffers delay early bank clock gates."

# ==============================================================================
# Late leaves
# ==============================================================================

# A few leaf buffers come out small for a long wire (a buf_2 into 156 fF with
# a 0.5 ns slew towards ring_a's read-data registers), so their registers
# arrive up to 0.25 ns after the rest of the region. Each leaf whose latest
# register is later than the limit after its region's mean is resized to the
# size of its kind that brings that register nearest the mean.
set leaf_lag_max 0.10                       ;# ns

proc leaf_lag { leaf reference } {
  set sinks {}
  foreach iterm [loads [output_net $leaf]] {
    if { ![is_buffer [$iterm getInst]] && ![is_bank_gate [$iterm getInst]] } {
      lappend sinks $iterm
    }
  }
  if { ![llength $sinks] } {
    return 0.0
  }
  return [expr { [lindex [spread $sinks] 1] - $reference }]
}

set resized_leaves 0
estimate_parasitics -placement
foreach region [concat $regions free] {
  set plain {}
  foreach iterm [tree_sinks $root($region) 0] {
    if { ![[$iterm getInst] isBlock] } {
      lappend plain $iterm
    }
  }
  if { ![llength $plain] } {
    continue
  }
  set reference [lindex [spread $plain] 2]
  foreach leaf [lsort -unique [leaf_buffers $root($region)]] {
    set lag [leaf_lag $leaf $reference]
    if { $lag <= $leaf_lag_max } {
      continue
    }
    set master [[$leaf getMaster] getName]
    regexp {^(sg13g2_(?:buf|inv))_[0-9]+$} $master -> kind
    set best_master $master
    set best_lag    $lag
    foreach size {2 4 8 16} {
      $leaf swapMaster [[ord::get_db] findMaster ${kind}_$size]
      estimate_parasitics -placement
      set trial [leaf_lag $leaf $reference]
      if { abs($trial) < abs($best_lag) } {
        set best_master ${kind}_$size
        set best_lag    $trial
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best_master]
    if { $best_master != $master } {
      incr resized_leaves
    }
  }
}
detailed_placement
utl::info FLW 878 "$resized_leaves late leaf buffers resized."

# ==============================================================================
# Test clock balance
# ==============================================================================

# In scan shift every port tree hangs from core_clk behind its test mux. The
# functional mode times the mux from its PHY clock input only, so the shift
# arrival is taken as the arrival at the test input plus the port tree's delay
# behind the PHY input. Buffers before each test input bring it to the mean
# of the CORE_CLK registers.
foreach inst [$block getInsts] {
  if { [regexp {u_clocks\.u_mux_([a-z_]+)\.} [$inst getName] -> port] } {
    lappend tests $port
    set mux($port) $inst
  }
}

proc shift_means { } {
  global tests mux
  estimate_parasitics -placement
  set result {}
  foreach port $tests {
    set sinks [tree_sinks [output_net $mux($port)]]
    set tree_delay [expr { [lindex [spread $sinks] 2] - [arrival [$mux($port) findITerm A0]] }]
    lappend result $port [expr { [arrival [$mux($port) findITerm A1]] + $tree_delay }]
  }
  return $result
}

proc pad_test { port round } {
  global mux pad_master
  return [buffer_before [$mux($port) findITerm A1] clock_test_${port}_$round $pad_master]
}

estimate_parasitics -placement
set all_sinks {}
foreach name $roots {
  set all_sinks [concat $all_sinks [tree_sinks $root($name)]]
}
balance $tests [lindex [spread $all_sinks] 2] shift_means pad_test

# ==============================================================================
# SRAM clock lead
# ==============================================================================

# Read-data registers are the first registers that an SRAM output reaches,
# through the wrapper's hold multiplexer. Their clock must come no earlier than
# the SRAM's.
proc read_registers { inst port } {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [string match ${port}_DOUT* [[$iterm getMTerm] getName]]
         && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  for { set level 0 } { $level < 4 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      foreach load [loads $net] {
        set load_inst [$load getInst]
        if { [$load_inst isBlock] } {
          continue
        }
        if { [[$load_inst getMaster] isSequential] } {
          lappend registers [$load_inst findITerm CLK]
        } elseif { ![info exists seen($load_inst)] } {
          set seen($load_inst) 1
          lappend next [output_net $load_inst]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# Each SRAM clock must lead its read registers by the planned lead, with the
# placement estimates at the slow corner. An SRAM short of it is hung one
# buffer, or one pair of inverters, higher in its branch until it has the
# lead, but never where it would lead by more than the maximum, since SRAM
# clock pins count in the CORE_CLK skew. A stage is about 0.2 ns, and the
# estimate missed the extracted lead by up to 80 ps either way.
set sram_lead     0.15                      ;# ns
set sram_lead_max 0.35                      ;# ns

# Lead of an SRAM's read registers over its clock pin
proc lead_at { entry } {
  global block
  lassign $entry inst_name pin_name
  set inst      [$block findInst $inst_name]
  set registers [read_registers $inst [string index $pin_name 0]]
  if { ![llength $registers] } {
    return 1e9
  }
  return [expr { [lindex [spread $registers] 0] - [arrival [$inst findITerm $pin_name]] }]
}

proc copied_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clock_sram_* [[$driver getInst] getName]] } {
    return {}
  }
  return [$driver getInst]
}

proc move_pin { iterm net } {
  set old_net [$iterm getNet]
  set held_old [$old_net isDoNotTouch]
  set held_new [$net isDoNotTouch]
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old_net setDoNotTouch $held_old
  $net setDoNotTouch $held_new
}

# Tree net one buffer, or one pair of inverters, above a net
proc stage_above { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
    return {}
  }
  set first [$driver getInst]
  set upper_net [[$first findITerm A] getNet]
  if { [string match *_inv_* [[$first getMaster] getName]] } {
    set driver [$upper_net getFirstOutput]
    if { $driver == "NULL" || ![string match *_inv_* [[[$driver getInst] getMaster] getName]] } {
      return {}
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
  }
  return $upper_net
}

# Moves the SRAM clock pin above its last copied buffer or pair of inverters,
# or above the tree's own where nothing is copied, and keeps the move only if
# the lead stays within the maximum. A tree net that already drives the
# fanout limit is passed over for the next one up, at most twice, since an
# SRAM whose leaf buffer hangs from a full net could otherwise never gain its
# lead.
set ::sram_delay_index 0
proc hang_higher { entry max_fanout lead_max } {
  global block tree_cells
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net   [$iterm getNet]

  set removed {}
  set last [copied_driver $net]
  if { $last != {} } {
    lappend removed $last
    if { [string match *_inv_* [[$last getMaster] getName]] } {
      set above [copied_driver [[$last findITerm A] getNet]]
      if { $above == {} } {
        return 0
      }
      lappend removed $above
    }
    set upper_net [[[lindex $removed end] findITerm A] getNet]
  } else {
    set upper_net [stage_above $net]
    set skipped 0
    while { $upper_net != {} && [llength [loads $upper_net]] >= $max_fanout && $skipped < 2 } {
      set upper_net [stage_above $upper_net]
      incr skipped
    }
    if { $upper_net == {} || [llength [loads $upper_net]] >= $max_fanout } {
      return 0
    }
  }

  set old_lead [lead_at $entry]
  move_pin $iterm $upper_net
  estimate_parasitics -placement

  # A pin moved over a long leaf net can gain more lead than the maximum in
  # one stage: on a trial layout of release 2.2 ring_b's SRAM stayed at a lead
  # of 0.023 ns for that reason and led its read registers by 0.008 ns at
  # sign-off. One or two small buffers before the pin then take the excess
  # back, and the move stands if the lead ends within the maximum and above
  # what it was.
  set padding {}
  while { [lead_at $entry] > $lead_max && [llength $padding] < 2 } {
    set buffer [buffer_before $iterm clock_sram_delay_[incr ::sram_delay_index] sg13g2_buf_2]
    lassign [$iterm getAvgXY] - pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    lappend padding $buffer
    estimate_parasitics -placement
  }
  set lead [lead_at $entry]
  if { $lead > $lead_max || $lead <= $old_lead } {
    foreach buffer [lreverse $padding] {
      set upper [[$buffer findITerm A] getNet]
      set out_net [output_net $buffer]
      move_pin $iterm $upper
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
    }
    move_pin $iterm $net
    estimate_parasitics -placement
    return 0
  }
  if { [llength $padding] } {
    detailed_placement
    estimate_parasitics -placement
  }
  foreach cell $removed {
    set tree_cells [lsearch -all -inline -not -exact $tree_cells $cell]
    set out_net [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
  }
  return 1
}

# A write-only port has no read registers to lead, and its pin hung one or
# two stages ahead of the registers beside it only adds to the CORE_CLK skew.
# It gets buffers before its pin, one at a time, until it comes within the
# limit of its region's mean.
set ::write_clock_early 0.10                ;# ns

proc delay_write_clock { entry index } {
  global block write_clock_early
  lassign $entry inst_name pin_name gate_name
  set iterm    [[$block findInst $inst_name] findITerm $pin_name]
  set root_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  set plain {}
  foreach sink [tree_sinks $root_net 0] {
    if { ![[$sink getInst] isBlock] } {
      lappend plain $sink
    }
  }
  set reference [lindex [spread $plain] 2]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set added 0
  while { $added < 3 && [arrival $iterm] < $reference - $write_clock_early } {
    set buffer [buffer_before $iterm clock_write_${index}_$added sg13g2_buf_4]
    $buffer setLocation $pin_x $pin_y
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  return $added
}

set write_index 0
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  set lead [lead_at $entry]
  if { $lead > 1e6 } {
    set added [delay_write_clock $entry [incr write_index]]
    utl::info FLW 877 "SRAM [lindex $entry 0]/[lindex $entry 1] has no read registers, $added buffers delay it."
    continue
  }
  while { $lead < $sram_lead && [hang_higher $entry $max_fanout $sram_lead_max] } {
    estimate_parasitics -placement
    set lead [lead_at $entry]
  }
  utl::info FLW 867 [format "SRAM %s lead %.3f ns over its read registers, planned %.3f ns" \
    [lindex $entry 0] $lead $sram_lead]
  if { $lead < $sram_lead } {
    utl::warn FLW 868 "SRAM [lindex $entry 0] cannot be hung higher and leads by only [format %.3f $lead] ns."
  }
}

# The whole tree is held from here on, so that timing repair does not undo
# the balance.
set_dont_touch [get_cells [lmap inst $tree_cells { $inst getName }]]

# ==============================================================================
# Report
# ==============================================================================

# Insertion delays count from the clock pad's outside pin.
estimate_parasitics -placement
set pad_arrival [arrival [[$block findInst pad_core_clk] findITerm pad]]
set all_sinks {}
foreach name $roots {
  set sinks [tree_sinks $root($name)]
  lassign [spread $sinks] low high average
  utl::info FLW 862 [format "Tree %-7s %5d sinks, %.3f to %.3f ns after the pad, mean %.3f ns" \
    $name [llength $sinks] [expr { $low - $pad_arrival }] [expr { $high - $pad_arrival }] \
    [expr { $average - $pad_arrival }]]
  set all_sinks [concat $all_sinks $sinks]
}
lassign [spread $all_sinks] low high
utl::info FLW 863 [format "CORE_CLK sinks %.3f to %.3f ns after the pad, skew %.3f ns" \
  [expr { $low - $pad_arrival }] [expr { $high - $pad_arrival }] [expr { $high - $low }]]
foreach { port value } [shift_means] {
  utl::info FLW 866 [format "Port tree %-6s in scan shift, mean %.3f ns after the pad" \
    $port [expr { $value - $pad_arrival }]]
}

set late_srams 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set registers [read_registers $inst [string index $pin_name 0]]
  if { ![llength $registers] } {
    continue
  }
  set sram_arrival [arrival $iterm]
  set earliest [lindex [spread $registers] 0]
  utl::info FLW 864 [format "SRAM %s/%s %.3f ns after the pad, its %d read registers from %.3f ns" \
    $inst_name $pin_name [expr { $sram_arrival - $pad_arrival }] [llength $registers] \
    [expr { $earliest - $pad_arrival }]]
  if { $sram_arrival > $earliest } {
    incr late_srams
  }
}
if { $late_srams } {
  utl::warn FLW 865 "$late_srams SRAM clock pins arrive after a read register."
}

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets follow the tree, so the constraints are read again now that it
# stands, in both modes.
source [file join [file dirname [info script]] modes.tcl]
load_modes
estimate_parasitics -placement

repair_timing_helper
detailed_placement
