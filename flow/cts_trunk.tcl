# ------------------------------------------------------------------------------
# cts_trunk.tcl  CORE_CLK trunk from the clock pad to the regional gates
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global block dbu blocked_place blocked_vertical blocked_horizontal core_box
global trunk_master trunk_cells trunk_nets trunk_step search_step turn_cost gate
global branches arrival test_pin

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Sizes and margins
# ==============================================================================

set trunk_step     700.0                  ;# um, longest wire between buffers
set search_step     10.0                  ;# um, grid of the route search
set turn_cost      100.0                  ;# um of wire that a bend is worth
set balance_window   0.05                 ;# ns, spread of gate arrivals here
set arrival_limit    1.40                 ;# ns after the pad pin, here
set trunk_master     sg13g2_buf_8
set trim_masters     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_master      sg13g2_slgcp_1
set trunk_layers     Metal4-Metal5

# ==============================================================================
# Helpers
# ==============================================================================

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside { x y box } {
  lassign $box x1 y1 x2 y2
  return [expr { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 }]
}

proc crosses { x1 y1 x2 y2 box } {
  lassign $box bx1 by1 bx2 by2
  return [expr { min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1
                 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1 }]
}

proc placeable { x y } {
  global blocked_place core_box
  if { ![inside $x $y $core_box] } {
    return 0
  }
  foreach box $blocked_place {
    if { [inside $x $y $box] } {
      return 0
    }
  }
  return 1
}

# A leg is clear when its wire can be routed straight: Metal4 carries the
# vertical legs and stops at every SRAM, Metal5 carries the horizontal ones and
# passes over them.
proc leg_clear { x1 y1 x2 y2 } {
  global blocked_vertical blocked_horizontal core_box
  lassign $core_box cx1 cy1 cx2 cy2
  if { min($x1, $x2) < $cx1 || max($x1, $x2) > $cx2 || min($y1, $y2) < $cy1 || max($y1, $y2) > $cy2 } {
    return 0
  }
  set blocked [expr { $x1 == $x2 ? $blocked_vertical : $blocked_horizontal }]
  foreach box $blocked {
    if { [crosses [expr { $x1 - 0.5 }] [expr { $y1 - 0.5 }] [expr { $x2 + 0.5 }] [expr { $y2 + 0.5 }] $box] } {
      return 0
    }
  }
  return 1
}

proc route_clear { points } {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    if { ![leg_clear {*}$a {*}$b] } {
      return 0
    }
  }
  return 1
}

proc route_length { points } {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr { $length + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $length
}

# Nearest placeable point, searched in growing squares.
proc nearest_placeable { x y step } {
  if { [placeable $x $y] } {
    return [list $x $y]
  }
  for { set ring 1 } { $ring < 200 } { incr ring } {
    set best {}
    set best_distance 1e9
    for { set i -$ring } { $i <= $ring } { incr i } {
      foreach { dx dy } [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr { $x + $dx * $step }]
        set py [expr { $y + $dy * $step }]
        set distance [expr { abs($dx) + abs($dy) }]
        if { $distance < $best_distance && [placeable $px $py] } {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  utl::error FLW 851 "No placeable point near $x $y."
}

# Nets take a suffix, since a netlist may not give a net and a cell one name.
proc new_net { name } {
  global block trunk_nets
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net ${name}_net
  lappend trunk_nets $net
  return $net
}

proc new_buffer { name x y in_net out_net } {
  global block dbu trunk_master trunk_cells
  set master [[ord::get_db] findMaster $trunk_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  lappend trunk_cells $inst
  return $inst
}

proc pin_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# ==============================================================================
# Trunk wiring rule
# ==============================================================================

# Trunk nets reach no register, so the clock layer range gives them Metal4 and
# Metal5 alone. They are routed at double width and spacing. Both are set
# before the trunk is balanced, since the estimates price trunk wires by them.
set tech [ord::get_db_tech]
set signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# ==============================================================================
# Clock root and its loads
# ==============================================================================

set trunk_cells {}
set trunk_nets  {}

set pad      [$block findInst pad_core_clk]
set pad_pin  [$pad findITerm p2c]
set root_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] - pad_x pad_y
set pad_x [um $pad_x]
set pad_y [um $pad_y]

# Regional gates and the test clock muxes of the port clocks take the root
# net. The few registers of the free clock move to a tap of their own.
set regions {}
set tests {}
set free_loads {}
foreach iterm [$root_net getITerms] {
  if { $iterm == $pad_pin } {
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == $gate_master
       && [regexp {u_gate_([a-z_]+)} [$inst getName] -> region] } {
    lappend regions $region
    set gate($region) $inst
  } elseif { [regexp {u_mux_([a-z_]+)\.} [$inst getName] -> port] } {
    lappend tests test_$port
    set test_pin(test_$port) $iterm
  } else {
    lappend free_loads $iterm
  }
}
if { [llength $regions] != 5 } {
  utl::error FLW 852 "Found [llength $regions] regional gates on [$root_net getName], not 5."
}

# ==============================================================================
# Blocked areas
# ==============================================================================

set core_box [box_um [$block getCoreArea]]
set blocked_place      {}
set blocked_vertical   {}
set blocked_horizontal {}

foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    lassign {0 0 0 0} left bottom right top
  } else {
    lassign [box_um $halo] left bottom right top
  }
  lappend blocked_place [list [expr { $x1 - $left }] [expr { $y1 - $bottom }] \
                              [expr { $x2 + $right }] [expr { $y2 + $top }]]
  lappend blocked_vertical [list $x1 $y1 $x2 $y2]
}

foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blocked_place [box_um [$blockage getBBox]]
  }
}

foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { $layer == "Metal4" } {
    lappend blocked_vertical [box_um $box]
  } elseif { $layer == "Metal5" } {
    lappend blocked_horizontal [box_um $box]
  }
}

# ==============================================================================
# Gate and tap places
# ==============================================================================

proc sink_centre { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      continue
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  return [list [um [expr { $sum_x / $count }]] [um [expr { $sum_y / $count }]]]
}

proc snap { value } {
  global search_step
  return [expr { round($value / $search_step) * $search_step }]
}

# Each gate goes to the middle of its registers and SRAM clock pins, which is
# where its leaf tree starts.
foreach region $regions {
  set loads {}
  foreach iterm [[[$gate($region) findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [sink_centre $loads] x y
  set end($region) [nearest_placeable [snap $x] [snap $y] $search_step]
}

# The free clock's registers hang on one tap buffer, which the trunk reaches
# like a gate.
lassign [sink_centre $free_loads] x y
set end(free) [nearest_placeable [snap $x] [snap $y] $search_step]
set branches [concat $regions free]

# The test muxes stay by their port logic and are reached where they stand.
foreach test $tests {
  lassign [sink_centre [list $test_pin($test)]] x y
  set end($test) [nearest_placeable [snap $x] [snap $y] $search_step]
}

# ==============================================================================
# Hub below the clock pad
# ==============================================================================

# The pad's own wire drops straight into the core, through the slot between
# the upper SRAMs, to the first row where a buffer may stand. Every branch
# starts there with a buffer of its own on the pad's net.
set hub_x [snap $pad_x]
set hub_y [snap [lindex $core_box 3]]
while { ![placeable $hub_x $hub_y] && $hub_y > [lindex $core_box 1] } {
  set hub_y [expr { $hub_y - $search_step }]
}
if { ![placeable $hub_x $hub_y] } {
  utl::error FLW 853 "No place for the trunk hub below the clock pad."
}

# Lockup latches of the scan chains are dont_touch. They are let go while
# their clock pin moves to the free tap, and held again after.
set held {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach iterm [$root_net getITerms] {
  if { $iterm != $pad_pin } {
    $iterm disconnect
  }
}

# The test branches share one more buffer at the hub, which keeps the pad's
# net within the fanout limit. They carry the clock in scan shift alone.
set test_net [new_net clock_trunk_test]
new_buffer clock_trunk_test $hub_x $hub_y $root_net $test_net

# ==============================================================================
# Branch routes
# ==============================================================================

# Each branch takes the shortest clear route of at most three legs, with
# bends priced so that straight runs win.
proc best_route { x1 y1 x2 y2 } {
  global core_box search_step turn_cost
  lassign $core_box cx1 cy1 cx2 cy2
  set candidates [list \
    [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]] \
    [list [list $x1 $y1] [list $x1 $y2] [list $x2 $y2]]]
  for { set x [snap $cx1] } { $x <= $cx2 } { set x [expr { $x + $search_step }] } {
    lappend candidates [list [list $x1 $y1] [list $x $y1] [list $x $y2] [list $x2 $y2]]
  }
  for { set y [snap $cy1] } { $y <= $cy2 } { set y [expr { $y + $search_step }] } {
    lappend candidates [list [list $x1 $y1] [list $x1 $y] [list $x2 $y] [list $x2 $y2]]
  }
  set best {}
  set best_cost 1e12
  foreach points $candidates {
    set route {}
    foreach point $points {
      if { $route == {} || $point != [lindex $route end] } {
        lappend route $point
      }
    }
    set cost [expr { [route_length $route] + $turn_cost * ([llength $route] - 2) }]
    if { $cost < $best_cost && [route_clear $route] } {
      set best $route
      set best_cost $cost
    }
  }
  if { $best == {} } {
    utl::error FLW 854 "No clear trunk route from $x1 $y1 to $x2 $y2."
  }
  return $best
}

# Point at a given length along a route.
proc point_at { route distance } {
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set leg [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    if { $distance <= $leg } {
      set share [expr { $leg > 0 ? $distance / $leg : 0.0 }]
      return [list [expr { $x1 + ($x2 - $x1) * $share }] [expr { $y1 + ($y2 - $y1) * $share }]]
    }
    set distance [expr { $distance - $leg }]
  }
  return [lindex $route end]
}

# Buffers go every trunk step along the route. One that would land on an SRAM,
# its halo or the keep-out steps back along the route to the nearest free spot.
proc buffer_places { route } {
  global trunk_step search_step
  set length [route_length $route]
  set places [list [lindex $route 0]]
  set last 0.0
  while { $length - $last > $trunk_step } {
    set distance [expr { $last + $trunk_step }]
    while { $distance > $last + $search_step && ![placeable {*}[point_at $route $distance]] } {
      set distance [expr { $distance - $search_step }]
    }
    if { $distance <= $last + $search_step } {
      set distance [expr { $last + $trunk_step }]
      while { $distance < $length && ![placeable {*}[point_at $route $distance]] } {
        set distance [expr { $distance + $search_step }]
      }
    }
    if { $distance >= $length } {
      break
    }
    lappend places [point_at $route $distance]
    set last $distance
  }
  return $places
}

foreach branch [concat $branches $tests] {
  set route($branch) [best_route $hub_x $hub_y {*}$end($branch)]
  set in_net [expr { $branch in $tests ? $test_net : $root_net }]
  set index 0
  foreach place [buffer_places $route($branch)] {
    set out_net [new_net clock_trunk_${branch}_$index]
    new_buffer clock_trunk_${branch}_$index {*}$place $in_net $out_net
    set in_net $out_net
    incr index
  }
  set branch_net($branch) $in_net
  set stages($branch) $index
}

# Gates move to the ends of their branches.
foreach region $regions {
  lassign $end($region) x y
  $gate($region) setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $gate($region) setPlacementStatus PLACED
  [$gate($region) findITerm CLK] connect $branch_net($region)
}

set free_net [odb::dbNet_create $block clock_free_tap_net]
$free_net setSigType CLOCK
new_buffer clock_free_tap {*}$end(free) $branch_net(free) $free_net
foreach iterm $free_loads {
  $iterm connect $free_net
}
foreach test $tests {
  $test_pin($test) connect $branch_net($test)
}
foreach inst $held {
  $inst setDoNotTouch 1
}

detailed_placement

# ==============================================================================
# Balance
# ==============================================================================

# The latest branch sets the target. Earlier ones get buffers in front of their
# gate, one at a time, while they are more than the window short of it. The
# test branches are balanced once the port trees stand.
set_propagated_clock [all_clocks]

proc branch_end { branch } {
  global gate test_pin
  if { $branch == "free" } {
    return [[[ord::get_db_block] findInst clock_free_tap] findITerm A]
  }
  if { [info exists test_pin($branch)] } {
    return $test_pin($branch)
  }
  return [$gate($branch) findITerm CLK]
}

proc arrivals { } {
  global branches arrival
  estimate_parasitics -placement
  foreach branch $branches {
    set arrival($branch) [pin_arrival [branch_end $branch]]
  }
}

arrivals
set target 0.0
foreach branch $branches {
  set target [expr { max($target, $arrival($branch)) }]
}

for { set round 0 } { $round < 40 } { incr round } {
  set padded 0
  foreach branch $branches {
    if { $target - $arrival($branch) <= $balance_window } {
      continue
    }
    set end_pin [branch_end $branch]
    set in_net  [$end_pin getNet]
    set out_net [new_net clock_trunk_${branch}_$stages($branch)]
    lassign [[$end_pin getInst] getLocation] x y
    lappend padding($branch) [new_buffer clock_trunk_${branch}_$stages($branch) [um $x] [um $y] $in_net $out_net]
    $end_pin connect $out_net
    incr stages($branch)
    incr padded
  }
  if { $padded == 0 } {
    break
  }
  detailed_placement
  arrivals
}

# Each padding buffer in turn takes the size that brings its branch nearest
# the target, which gives steps finer than one buffer. A branch without
# padding sizes the buffer that drives its gate.
foreach branch $branches {
  if { ![info exists padding($branch)] } {
    set padding($branch) [[[[branch_end $branch] getNet] getFirstOutput] getInst]
  }
  foreach inst $padding($branch) {
    set best_master [[$inst getMaster] getName]
    set best_error  [expr { abs($target - $arrival($branch)) }]
    foreach name $trim_masters {
      $inst swapMaster [$db findMaster $name]
      arrivals
      set error [expr { abs($target - $arrival($branch)) }]
      if { $error < $best_error } {
        set best_master $name
        set best_error  $error
      }
    }
    $inst swapMaster [$db findMaster $best_master]
    arrivals
  }
}
detailed_placement

# ==============================================================================
# Hold the trunk
# ==============================================================================

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
foreach region $regions {
  $gate($region) setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
set_dont_touch [get_nets [lmap net [concat $root_net $trunk_nets] { $net getName }]]
assign_ndr -ndr clock_trunk -net [$root_net getName]

# ==============================================================================
# Report
# ==============================================================================

# Arrivals count from the clock pad's outside pin. The estimates leave some
# room below the limit of 1.6 ns for the routed wires.
estimate_parasitics -placement
set pad_arrival [pin_arrival [$pad findITerm pad]]
set earliest 1e9
set latest   0.0
foreach branch [concat $branches $tests] {
  set arrival($branch) [expr { [pin_arrival [branch_end $branch]] - $pad_arrival }]
  if { $branch ni $tests } {
    set earliest [expr { min($earliest, $arrival($branch)) }]
    set latest   [expr { max($latest, $arrival($branch)) }]
  }
  utl::info FLW 855 [format "Trunk branch %-10s %2d buffers, %6.0f um, %.3f ns after the pad" \
    $branch $stages($branch) [route_length $route($branch)] $arrival($branch)]
}
utl::info FLW 856 [format "Gate and tap arrivals %.3f to %.3f ns after the pad, spread %.3f ns" \
  $earliest $latest [expr { $latest - $earliest }]]
if { $latest > $arrival_limit } {
  utl::warn FLW 857 [format "Latest gate arrival %.3f ns after the pad is over %.2f ns." $latest $arrival_limit]
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder would clock the SRAMs well ahead of their registers. Their
# clock pins are taken off the gated nets here and hung one level above the
# leaves of the finished tree after it is built.
set ::sram_clock_pins {}
foreach region $regions {
  set gated_net [[$gate($region) findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isBlock] && [$iterm isInputSignal] } {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate($region) getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 858 "[llength $::sram_clock_pins] SRAM clock pins wait for their trees."

# ==============================================================================
# Leaf trees
# ==============================================================================

# The tree builder takes the gated nets, the free tap and the port clocks
# behind their test muxes. The trunk above them stays as built.
set leaf_nets [list [$free_net getName]]
foreach region $regions {
  lappend leaf_nets [[[$gate($region) findITerm GCLK] getNet] getName]
}
foreach inst [$block getInsts] {
  if { [regexp {u_clocks\.u_mux_[a-z_]+\.} [$inst getName]] } {
    lappend leaf_nets [[[$inst findITerm X] getNet] getName]
  }
}

# Bank gates below the regional gates drive their four flops or fewer
# directly. Their nets are left off the list, so the tree builder treats each
# gate as a leaf of its regional tree and builds nothing below it.
set bank_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $gate_master
       && ![regexp {u_clocks\.u_gate_[a-z_]+\.} [$inst getName]] } {
    incr bank_gates
  }
}
utl::info FLW 859 "$bank_gates bank clock gates hang as leaves of the regional trees."

# Unbounded, the tree builder spends skew on timing and balances the delay
# behind the bank gates only loosely. Each regional tree is held to 0.15 ns,
# which leaves the rest of the 0.6 ns limit for the SRAM clock lead of up to
# 0.35 ns, the balance between regions and the difference that extraction
# makes.
set tree_skew_max 0.15                    ;# ns

# Left to itself the tree builder aims its leaves at the libraries' pace,
# 83.6 ps at the registers, where sign-off allows 150 ps at the typical
# corner. On two trial layouts of release 2.2 that differ in this aim alone,
# 120 ps took the clock network from 10.093 to 8.536 mW at the typical corner
# and the cell area from 707,231 to 701,420 um2 (sign-off's figures).
set tree_slew_aim 0.12                    ;# ns

set ::env(CTS_ARGS) [list \
  -clk_nets $leaf_nets \
  -max_skew $tree_skew_max \
  -max_slew $tree_slew_aim \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none]
