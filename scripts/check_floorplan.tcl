# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set def_file    $::env(DEF)
set config_file [expr { [info exists ::env(CONFIG)] ? $::env(CONFIG) : "$project_dir/flow/config.mk" }]
set flow_home   [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]

# ==============================================================================
# Targets
# ==============================================================================

set utilization_min  40.0
set utilization_max  70.0
set keepout_size     300.0
set halo_min         40.0
set chain_count      4
set pad_count        72
set macro_count      9
set macro_orients    {R0 R180 MX MY}
set keepout_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set scan_masters     {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set path_masters     {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[123]_1)$}

# ==============================================================================
# Results
# ==============================================================================

set passed 0
set failed 0

proc result { ok name text } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "PASS  %-18s %s" $name $text]
  } else {
    incr failed
    puts [format "FAIL  %-18s %s" $name $text]
  }
}

proc um { dbu } {
  return [format %.2f [expr { $dbu / 1000.0 }]]
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}

# ==============================================================================
# Flow settings
# ==============================================================================

# Settings come from the flow itself, so that platform defaults and includes
# count as the flow sees them.
set names {TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
set output [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=[file normalize $config_file] \
  SYNTH_NETLIST_FILES=none {*}[lmap name $names { string cat print- $name }] 2>@1]
foreach line [split $output "\n"] {
  if { [regexp {^([A-Z_]+): (.*)$} $line -> name value] } {
    set setting($name) [string trim $value]
  }
}
foreach name $names {
  if { ![info exists setting($name)] } {
    error "flow setting $name not found in $config_file"
  }
}

set limits [open $project_dir/signoff/redbox.limits.toml]
set limits_text [read $limits]
close $limits
if { ![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer] } {
  error "no routing top_layer in the sign-off limits"
}

set pad_script [open $project_dir/flow/pad.tcl]
set pad_text [read $pad_script]
close $pad_script
foreach side {west east south north} {
  if { ![regexp "set pad_order\\($side\\) \\{(\[^\}\]*)\\}" $pad_text -> names] } {
    error "no pad order for the $side side in flow/pad.tcl"
  }
  set pad_order($side) [regexp -all -inline {\S+} $names]
}

# ==============================================================================
# Design
# ==============================================================================

foreach lef [concat $setting(TECH_LEF) $setting(SC_LEF) $setting(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if { $dbu != 1000 } {
  error "expected 1000 database units per micron, found $dbu"
}

lassign [lmap value $setting(CORE_AREA) { expr { round($value * 1000) } }] core_x1 core_y1 core_x2 core_y2
set keepout_dbu [expr { round($keepout_size * 1000) }]
set keep_x1 [expr { $core_x2 - $keepout_dbu }]
set keep_y1 [expr { $core_y2 - $keepout_dbu }]

set die [$block getDieArea]
lassign [lmap value $setting(DIE_AREA) { expr { round($value * 1000) } }] die_x1 die_y1 die_x2 die_y2
result [expr { [$die xMin] == $die_x1 && [$die yMin] == $die_y1 && [$die xMax] == $die_x2 && [$die yMax] == $die_y2 }] \
  die "[um [$die dx]] x [um [$die dy]] um, core [um [expr { $core_x2 - $core_x1 }]] x [um [expr { $core_y2 - $core_y1 }]] um"

# ==============================================================================
# Routing layers
# ==============================================================================

set routing_levels {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend routing_levels [$layer getName]
  }
}
set top_index [lsearch -exact $routing_levels $top_layer]
set max_index [lsearch -exact $routing_levels $setting(MAX_ROUTING_LAYER)]
set min_index [lsearch -exact $routing_levels $setting(MIN_ROUTING_LAYER)]
result [expr { $max_index == $top_index && $min_index >= 0 && $min_index <= $max_index }] \
  routing_layers "signals $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), limit $top_layer"

# Every signal wire shape is held to the top layer and to the keep-out.
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set high_shapes 0
set keepout_wires {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $shape] } {
      set box [odb::dbWirePathShape_shape_get $shape]
      set layers {}
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [[$box getVia] getTechVia]
        }
        if { $via != "NULL" } {
          lappend layers [$via getBottomLayer] [$via getTopLayer]
        }
      } else {
        lappend layers [$box getTechLayer]
      }
      foreach layer $layers {
        if { [lsearch -exact $routing_levels [$layer getName]] > $top_index } {
          incr high_shapes
        }
      }
      if { [overlaps $box $keep_x1 $keep_y1 $core_x2 $core_y2] } {
        lappend keepout_wires [$net getName]
      }
    }
  }
}
result [expr { $high_shapes == 0 }] wire_layers "$high_shapes signal wire shapes above $top_layer"

# ==============================================================================
# Keep-out
# ==============================================================================

set keepout_insts {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] $keep_x1 $keep_y1 $core_x2 $core_y2] } {
    lappend keepout_insts [$inst getName]
  }
}

set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![overlaps $box $keep_x1 $keep_y1 $core_x2 $core_y2] } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set low [[$via getBottomLayer] getName]
      } else {
        set low [[$box getTechLayer] getName]
      }
      if { [lsearch -exact $keepout_layers $low] >= 0 } {
        incr supply_shapes
      }
    }
  }
}

set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1
       && [$box xMax] >= $core_x2 && [$box yMax] >= $core_y2 } {
    set hard_blockage 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $core_x2 && [$box yMax] >= $core_y2 } {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing_layers {}
foreach layer $keepout_layers {
  if { $layer ni $blocked_layers } {
    lappend missing_layers $layer
  }
}

result [expr { [llength $keepout_insts] == 0 }] keepout_cells \
  "[llength $keepout_insts] instances in the [um $keepout_dbu] um square [lrange $keepout_insts 0 4]"
result [expr { [llength $keepout_wires] == 0 }] keepout_signals \
  "[llength $keepout_wires] signal wire shapes [lrange [lsort -unique $keepout_wires] 0 4]"
result [expr { $supply_shapes == 0 }] keepout_supply "$supply_shapes supply shapes below TopMetal1"
result [expr { $hard_blockage && [llength $missing_layers] == 0 }] keepout_blockage \
  "hard placement blockage [expr { $hard_blockage ? {present} : {missing} }], routing blockages missing on {$missing_layers}"

# ==============================================================================
# Pads
# ==============================================================================

proc side_of { box } {
  global die_x1 die_y1 die_x2 die_y2
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance(west)  [expr { $x - $die_x1 }]
  set distance(east)  [expr { $die_x2 - $x }]
  set distance(south) [expr { $y - $die_y1 }]
  set distance(north) [expr { $die_y2 - $y }]
  set side west
  foreach name {east south north} {
    if { $distance($name) < $distance($side) } {
      set side $name
    }
  }
  return $side
}

# Fillers fill every gap between neighbouring pads, so no two pads abut.
foreach side {west east south north} {
  set filler_length($side) 0
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_Filler* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set side [side_of $box]
    incr filler_length($side) [expr { min([$box getDX], [$box getDY]) }]
  }
}

set pad_errors {}
set listed 0
foreach side {west east south north} {
  set previous ""
  set gaps 0
  foreach name $pad_order($side) {
    incr listed
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend pad_errors "$name missing"
      continue
    }
    set box [$inst getBBox]
    set pad_side($name) [side_of $box]
    if { $pad_side($name) != $side } {
      lappend pad_errors "$name on $pad_side($name), not $side"
    }
    if { $side in {west east} } {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    if { $previous != "" && $low <= $previous } {
      lappend pad_errors "$name abuts or precedes its neighbour"
    }
    if { $previous != "" } {
      incr gaps [expr { $low - $previous }]
    }
    set previous $high
  }
  if { $filler_length($side) < $gaps } {
    lappend pad_errors "$side fillers cover [um $filler_length($side)] of [um $gaps] um between pads"
  }
}
set placed_pads 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    incr placed_pads
    if { ![info exists pad_side([$inst getName])] } {
      lappend pad_errors "[$inst getName] not in the pad order"
    }
  }
}
result [expr { [llength $pad_errors] == 0 && $placed_pads == $pad_count && $listed == $pad_count }] pad_sides \
  "$placed_pads pads, [llength $pad_errors] errors [lrange $pad_errors 0 4]"

# Each top-level signal port sits on the bond pad of its own pad cell.
set port_errors {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend port_errors "[$bterm getName] unplaced"
    continue
  }
  set pad ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" && [info exists pad_side([[$iterm getInst] getName])] } {
      set pad [[$iterm getInst] getName]
    }
  }
  if { $pad == "" } {
    lappend port_errors "[$bterm getName] has no pad"
  } elseif { [side_of [$bterm getBBox]] != $pad_side($pad) } {
    lappend port_errors "[$bterm getName] off the side of $pad"
  }
}
result [expr { [llength $port_errors] == 0 }] port_sides "[llength $port_errors] errors [lrange $port_errors 0 4]"

# ==============================================================================
# Macros
# ==============================================================================

set macro_errors {}
set macros {}
set roles {way0 way1 way2 way3 state ring_a ring_b link_in link_out}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set matches [lmap role $roles {
    expr { [regexp "(^|\[^A-Za-z0-9_\])${role}(\[^A-Za-z0-9_\]|\$)" $name] ? $role : [continue] }
  }]
  if { [llength $matches] != 1 } {
    lappend macro_errors "$name matches {$matches}"
  }
  if { [$inst getOrient] ni $macro_orients } {
    lappend macro_errors "$name turned [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    lappend macro_errors "$name [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < $core_x1 || [$box yMin] < $core_y1 || [$box xMax] > $core_x2 || [$box yMax] > $core_y2 } {
    lappend macro_errors "$name outside the core"
  }
  if { ([$box xMin] - $core_x1) % 480 != 0 || ([$box yMin] - $core_y1) % 3780 != 0 } {
    lappend macro_errors "$name off the site grid"
  }
}
result [expr { [llength $macros] == $macro_count && [llength $macro_errors] == 0 }] macros \
  "[llength $macros] SRAMs in N, FS, FN or S on the site grid, [llength $macro_errors] errors [lrange $macro_errors 0 4]"

set halo_dbu [expr { round($halo_min * 1000) }]
set halo_errors {}
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if { $halo == "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu
       || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu } {
    lappend halo_errors "[$inst getName] halo"
  }
  set box [$inst getBBox]
  lappend halo_boxes [list [$inst getName] \
    [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
    [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]]
}
foreach inst [$block getInsts] {
  if { ![string match CORE* [[$inst getMaster] getType]] } {
    continue
  }
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    if { [overlaps $box {*}[lrange $halo_box 1 4]] } {
      lappend halo_errors "[$inst getName] near [lindex $halo_box 0]"
    }
  }
}
result [expr { [llength $halo_errors] == 0 }] macro_halos \
  "$halo_min um, [llength $halo_errors] errors [lrange $halo_errors 0 4]"

# ==============================================================================
# Utilization
# ==============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* [$master getType]] && ![string match CORE_SPACER [$master getType]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double($core_x2 - $core_x1) * ($core_y2 - $core_y1) / 1e6 }]
set free_area [expr { $core_area - double($keepout_dbu) * $keepout_dbu / 1e6 }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $free_area }]
result [expr { $utilization >= $utilization_min && $utilization <= $utilization_max }] utilization \
  [format "%.1f %% (cells %.0f um2, SRAMs %.0f um2, core less keep-out %.0f um2), bounds %.0f to %.0f %%" \
    $utilization $cell_area $macro_area $free_area $utilization_min $utilization_max]

# ==============================================================================
# Scan chains
# ==============================================================================

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_scan_flop { inst } {
  global scan_masters
  return [expr { [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 }]
}

proc clock_root { net } {
  global path_masters root_of
  set start [$net getName]
  if { [info exists root_of($start)] } {
    return $root_of($start)
  }
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp $path_masters $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { $master == "sg13g2_slgcp_1" && ![string match *u_gate_* [$inst getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  set root_of($start) [$net getName]
  return $root_of($start)
}

# The next scan element seen from a net, through buffers, inverters and delay
# cells.
# Returns pairs of {first load, scan input reached}.
proc scan_loads { net } {
  global path_masters
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ($pin == "SCD" && [is_scan_flop $inst]) || ($pin == "D" && $master == "sg13g2_dllrq_1")
         || ($pin == "c2p" && [string match pad_scan_out* [$inst getName]]) } {
      lappend found [list $iterm $iterm]
    } elseif { [regexp $path_masters $master] || ($pin == "A" && [string match scan_out_gate* [$inst getName]]) } {
      foreach pair [scan_loads [output_net $inst]] {
        lappend found [list $iterm [lindex $pair 1]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr scan_flops
  }
}

set chain_errors {}
set lengths {}
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_pad [$block findInst pad_scan_in$chain]
  if { $in_pad == "NULL" } {
    lappend chain_errors "pad_scan_in$chain missing"
    lappend lengths 0
    continue
  }
  set net [pin_net $in_pad p2c]
  set length 0
  set previous ""
  set latched 0
  while 1 {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_errors "chain $chain forks or breaks after [expr { $previous == {} ? {scan_in} : [$previous getName] }]"
      break
    }
    lassign [lindex $loads 0] first_load target
    set inst [$target getInst]
    if { [string match pad_scan_out* [$inst getName]] } {
      if { [$inst getName] != "pad_scan_out$chain" } {
        lappend chain_errors "chain $chain ends on [$inst getName]"
      }
      if { $previous != "" } {
        set others {}
        foreach iterm [[pin_net $previous Q] getITerms] {
          if { [$iterm isInputSignal] && $iterm != $first_load } {
            lappend others $iterm
          }
        }
        if { [llength $others] == 1 && [[[lindex $others 0] getMTerm] getName] == "D"
             && [is_scan_flop [[lindex $others 0] getInst]]
             && [clock_root [pin_net [[lindex $others 0] getInst] CLK]] == [clock_root [pin_net $previous CLK]] } {
          lappend chain_errors "chain $chain ends on the first stage [$previous getName]"
        }
      }
      break
    }
    if { [[$inst getMaster] getName] == "sg13g2_dllrq_1" } {
      incr lockups
      set latched 1
      set net [pin_net $inst Q]
      continue
    }
    if { [info exists seen($inst)] } {
      lappend chain_errors "chain $chain loops at [$inst getName]"
      break
    }
    set seen($inst) 1
    if { $previous != "" && !$latched
         && [clock_root [pin_net $inst CLK]] != [clock_root [pin_net $previous CLK]] } {
      lappend chain_errors "no lockup latch from [$previous getName] to [$inst getName]"
    }
    incr length
    set latched 0
    set previous $inst
    set net [pin_net $inst Q]
  }
  lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chained  [tcl::mathop::+ {*}$lengths]
result [expr { [llength $chain_errors] == 0 && $longest - $shortest <= 1 && $chained == $scan_flops && $scan_flops > 0 }] \
  scan_chains "lengths {$lengths} of $scan_flops scan flops, $lockups lockup latches, [llength $chain_errors] errors [lrange $chain_errors 0 4]"

# scan_en reaches every scan flop through its own buffer tree.
set tree_buffers 0
set widest 0
set enable_pins 0
set pending [list [pin_net [$block findInst pad_scan_en] p2c]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SCE" && [is_scan_flop $inst] } {
      incr enable_pins
    } elseif { [regexp $path_masters [[$inst getMaster] getName]] } {
      incr tree_buffers
      lappend pending [output_net $inst]
    }
  }
  set widest [expr { max($widest, $fanout) }]
}
result [expr { $enable_pins == $scan_flops && $tree_buffers > 0 }] scan_enable \
  "$enable_pins of $scan_flops scan enables, $tree_buffers buffers, largest fanout $widest"

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin of every cell, pad and SRAM must reach the grid.
foreach supply { VDD VSS } {
  set connected [expr { ![catch { check_power_grid -net $supply } message] }]
  result $connected supply_$supply [expr { $connected ? "connected" : "unconnected: $message" }]
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "check_floorplan: $passed passed, $failed failed"
exit [expr { $failed > 0 }]
