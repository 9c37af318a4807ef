# ------------------------------------------------------------------------------
# placement_regions.tcl  Unit placement against the planned regions
# ------------------------------------------------------------------------------

try {
  source [file join [file dirname [info script]] read_design.tcl]

  proc um { dbu } {
    return [ord::dbu_to_microns $dbu]
  }

  proc centre { box } {
    return [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] \
                 [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
  }

  proc box_um { box } {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  proc distance_to_box { x y region } {
    lassign $region x1 y1 x2 y2
    set dx [expr { $x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0) }]
    set dy [expr { $y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0) }]
    return [expr { hypot($dx, $dy) }]
  }

  proc percentile { sorted fraction } {
    set index [expr { int(round($fraction * ([llength $sorted] - 1))) }]
    return [lindex $sorted $index]
  }

  # ============================================================================
  # Core, SRAMs and pads
  # ============================================================================

  # The rows stop at the keep-out and under the SRAMs, so the flow's core
  # outline is taken instead of the rows' box.
  if { ![info exists ::env(CORE_AREA)] || [llength $::env(CORE_AREA)] != 4 } {
    error "CORE_AREA must give the core outline as x1 y1 x2 y2 in um"
  }
  set core $::env(CORE_AREA)
  lassign $core core_left core_bottom core_right core_top

  set srams {way0 way1 way2 way3 state ring_a ring_b link_in link_out}
  foreach sram $srams {
    set inst [$block findInst u_core.$sram.u_macro]
    if { $inst == "NULL" } {
      error "SRAM u_core.$sram.u_macro not found"
    }
    if { ![$inst isPlaced] } {
      error "SRAM u_core.$sram.u_macro is not placed"
    }
    set macro($sram) [box_um [$inst getBBox]]
    set macro_inst($sram) $inst
  }
  set halo_box [$macro_inst(link_in) getHalo]
  set halo [expr { $halo_box == "NULL" ? 0.0 : [um [$halo_box xMin]] }]

  # Only the data pads of the three ports are followed. Clock, reset, test
  # and scan pads reach every unit, so they say nothing of its place.
  set pad_count 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      continue
    }
    incr pad_count
    if { ![regexp {^pad_r?mii_[abc]_} [$inst getName]] || [string match *_clk [$inst getName]] } {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    if { $x < $core_left } {
      set pad_side($inst) west
    } elseif { $x > $core_right } {
      set pad_side($inst) east
    } elseif { $y < $core_bottom } {
      set pad_side($inst) south
    } else {
      set pad_side($inst) north
    }
  }
  if { [array size pad_side] == 0 } {
    error "no data pads of the ports in $def_file"
  }

  set keepout {0 0 0 0}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      set keepout [box_um [$blockage getBBox]]
    }
  }

  proc free_area { region } {
    global keepout
    lassign $region x1 y1 x2 y2
    lassign $keepout k1 l1 k2 l2
    set overlap_x [expr { max(0.0, min($x2, $k2) - max($x1, $k1)) }]
    set overlap_y [expr { max(0.0, min($y2, $l2) - max($y1, $l1)) }]
    return [expr { ($x2 - $x1) * ($y2 - $y1) - $overlap_x * $overlap_y }]
  }

  # ============================================================================
  # Regions
  # ============================================================================

  # The flow drops the regions after detailed placement, so a later layout
  # is measured against the table that the flow hook reads. Where the design
  # still holds regions, they must equal the table.
  set minimum_inside 85.0
  set logic_units {u_core.u_port_a u_core.u_port_b u_core.u_port_c u_core.u_engine u_core.u_config u_core.u_clocks}
  set units [concat $logic_units {
    u_core.way0 u_core.way1 u_core.way2 u_core.way3 u_core.state
    u_core.ring_a u_core.ring_b u_core.link_in u_core.link_out
  }]

  set table_file [input_file REGIONS]
  set input [open $table_file]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 5 || [lindex $line 0] ni $logic_units } {
      error "unreadable line in $table_file: $line"
    }
    lappend table([lindex $line 0]) [lmap value [lrange $line 1 4] { format %.2f $value }]
  }
  close $input
  foreach unit [lrange $logic_units 0 4] {
    if { ![info exists table($unit)] } {
      error "no region for $unit in $table_file"
    }
  }

  foreach design_region [$block getRegions] {
    set unit u_core.[$design_region getName]
    foreach box [$design_region getBoundaries] {
      lappend design_boxes($unit) [lmap value [box_um $box] { format %.2f $value }]
    }
  }
  if { [array size design_boxes] > 0 } {
    set source "the design, equal to $table_file"
    foreach unit [lsort -unique [concat [array names table] [array names design_boxes]]] {
      set wanted [expr { [info exists table($unit)] ? [lsort $table($unit)] : {} }]
      set found  [expr { [info exists design_boxes($unit)] ? [lsort $design_boxes($unit)] : {} }]
      if { $wanted != $found } {
        error "region of $unit is {$found} in the design and {$wanted} in $table_file"
      }
    }
  } else {
    set source "$table_file (the design holds none)"
  }
  array set region [array get table]

  proc inside_region { x y boxes } {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        return 1
      }
    }
    return 0
  }

  proc region_area { boxes } {
    set sum 0.0
    foreach box $boxes {
      set sum [expr { $sum + [free_area $box] }]
    }
    return $sum
  }

  proc region_distance { x y boxes } {
    set nearest ""
    foreach box $boxes {
      set distance [distance_to_box $x $y $box]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    return $nearest
  }

  # A wrapper's read-data flops and ties belong beside its SRAM's pins: a band
  # two halos deep, since the first halo takes no cells.
  set band [expr { 2 * $halo }]
  foreach sram $srams {
    lassign $macro($sram) x1 y1 x2 y2
    if { [$macro_inst($sram) getOrient] in {MX R180} } {
      set pin_band(u_core.$sram) [list [list $x1 $y2 $x2 [expr { $y2 + $band }]]]
    } else {
      set pin_band(u_core.$sram) [list [list $x1 [expr { $y1 - $band }] $x2 $y1]]
    }
  }

  # Ports A and B write the other ring's buffer and read their own, port C
  # writes link_in and reads link_out, and the egresses read link_in.
  set partners(u_core.u_port_a) {ring_a ring_b link_in west}
  set partners(u_core.u_port_b) {ring_b ring_a link_in east}
  set partners(u_core.u_port_c) {link_in link_out ring_a ring_b south}
  set partners(u_core.u_engine) {way0 way1 way2 way3 state}
  set partners(u_core.u_config) {}
  set partners(u_core.u_clocks) {}

  # ============================================================================
  # Cells by unit
  # ============================================================================

  # Cells outside every unit: the core's own glue, and repair and clock tree
  # cells, which the flow adds without a hierarchical name.
  set groups [concat $units {glue loose}]
  set label(glue)  "u_core, no unit"
  set label(loose) "top, no unit"
  foreach group $groups {
    set xs($group) {}
    set ys($group) {}
    set area($group) 0.0
  }
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      continue
    }
    if { ![$inst isPlaced] } {
      lappend unplaced [$inst getName]
      continue
    }
    set name [$inst getName]
    set owner ""
    foreach unit $units {
      if { [string first $unit. $name] == 0 } {
        set owner $unit
        break
      }
    }
    set unit_of($inst) $owner
    set group [expr { $owner != "" ? $owner : ([string first u_core. $name] == 0 ? "glue" : "loose") }]

    lassign [centre [$inst getBBox]] x y
    lappend xs($group) $x
    lappend ys($group) $y
    set area($group) [expr { $area($group) + [$master getWidth] * [$master getHeight] / 1e6 }]
    if { $owner in $logic_units } {
      set part "(own)"
      regexp {^([A-Za-z0-9_]+)\.} [string range $name [string length $owner.] end] -> part
      lappend part_xs($owner.$part) $x
      lappend part_ys($owner.$part) $y
    }
  }
  if { [llength $unplaced] > 0 } {
    error "[llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
  }

  set empty {}
  foreach unit $units {
    if { [llength $xs($unit)] == 0 } {
      lappend empty $unit
    }
  }
  if { [llength $empty] > 0 } {
    error "no cells match [join $empty {, }]"
  }

  # ============================================================================
  # Centroid and spread
  # ============================================================================

  proc spread { xs ys } {
    set count [llength $xs]
    set sum_x 0.0
    set sum_y 0.0
    foreach x $xs y $ys {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set mean_x [expr { $sum_x / $count }]
    set mean_y [expr { $sum_y / $count }]
    set var_x 0.0
    set var_y 0.0
    foreach x $xs y $ys {
      set var_x [expr { $var_x + ($x - $mean_x) ** 2 }]
      set var_y [expr { $var_y + ($y - $mean_y) ** 2 }]
    }
    set sorted_x [lsort -real $xs]
    set sorted_y [lsort -real $ys]
    return [list $count $mean_x $mean_y [expr { sqrt($var_x / $count) }] [expr { sqrt($var_y / $count) }] \
      [percentile $sorted_x 0.05] [percentile $sorted_x 0.95] [percentile $sorted_y 0.05] [percentile $sorted_y 0.95]]
  }

  # ============================================================================
  # Buffers by unit
  # ============================================================================

  # A cell outside every unit, such as a repair or clock buffer, counts for
  # the unit that has the most cells among its nearest unit neighbours on
  # signal and clock nets, looked for through other such cells.
  proc nearest_unit { inst } {
    global unit_of
    set seen [dict create $inst 1]
    set frontier [list $inst]
    set votes [dict create]
    for { set depth 0 } { $depth < 8 && [dict size $votes] == 0 && [llength $frontier] > 0 } { incr depth } {
      set next {}
      foreach cell $frontier {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if { [dict exists $seen $neighbour] || ![info exists unit_of($neighbour)] } {
              continue
            }
            dict set seen $neighbour 1
            if { $unit_of($neighbour) != "" } {
              dict incr votes $unit_of($neighbour)
            } else {
              lappend next $neighbour
            }
          }
        }
      }
      set frontier $next
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if { $count > $most } {
        set best $unit
        set most $count
      }
    }
    return $best
  }

  foreach unit $units {
    set buffer_area($unit) 0.0
  }
  foreach inst [array names unit_of] {
    if { $unit_of($inst) != "" } {
      continue
    }
    set unit [nearest_unit $inst]
    if { $unit != "" } {
      set master [$inst getMaster]
      set buffer_area($unit) [expr { $buffer_area($unit) + [$master getWidth] * [$master getHeight] / 1e6 }]
    }
  }

  # ============================================================================
  # Report
  # ============================================================================

  puts [format "core %.2f %.2f %.2f %.2f um, %d pads, keep-out %.2f %.2f %.2f %.2f um" {*}$core $pad_count {*}$keepout]
  puts "design $def_file"
  puts "regions from $source"

  # Regions
  puts ""
  puts "Regions (um; area less the keep-out, others is the area of cells of no unit or of another unit)"
  puts ""
  set header [format "%-10s %-35s %10s %10s %10s %6s" unit box "area um2" "unit um2" "others um2" fill]
  puts $header
  puts [string repeat - [string length $header]]
  foreach unit $logic_units {
    if { ![info exists region($unit)] } {
      continue
    }
    set own 0.0
    set others 0.0
    foreach inst [array names unit_of] {
      lassign [centre [$inst getBBox]] x y
      if { ![inside_region $x $y $region($unit)] } {
        continue
      }
      set master [$inst getMaster]
      set cell_area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
      if { $unit_of($inst) == $unit } {
        set own [expr { $own + $cell_area }]
      } else {
        set others [expr { $others + $cell_area }]
      }
    }
    set total [region_area $region($unit)]
    set first 1
    foreach box $region($unit) {
      lassign $box x1 y1 x2 y2
      set box_text [format "%7.2f..%-7.2f x %7.2f..%-7.2f" $x1 $x2 $y1 $y2]
      if { $first } {
        puts [format "%-10s %-35s %10.0f %10.0f %10.0f %6.2f" [string range $unit 7 end] $box_text $total $own $others \
          [expr { ($own + $others) / $total }]]
      } else {
        puts [format "%-10s %-35s" "" $box_text]
      }
      set first 0
    }
  }

  # The south gaps should hold the RMII pads' flops.
  lassign $macro(ring_a)  - - ring_a_right
  lassign $macro(ring_b)  ring_b_left
  lassign $macro(link_in) link_left - link_right
  puts ""
  puts [format "south gaps %.2f um (ring_a to link_in) and %.2f um (link_in to ring_b), SRAM halo %.2f um" \
    [expr { $link_left - $ring_a_right }] [expr { $ring_b_left - $link_right }] $halo]

  # Units
  puts ""
  puts "Placed cells (um; x and y give the centroid, x90 and y90 the central 90%, buffers the area of cells of"
  puts "no unit counted for the unit, fill the unit's cell area over its region's area, off the centroid's"
  puts "distance from the region; an SRAM wrapper is held to its pin band)"
  puts ""
  set header [format "%-16s %6s %9s %9s %8s %8s %11s %11s %7s %6s %6s" \
    unit cells "area um2" "buffers" x y x90 y90 inside fill off]
  puts $header
  puts [string repeat - [string length $header]]
  set failures {}
  foreach unit $units {
    lassign [spread $xs($unit) $ys($unit)] count mean_x mean_y sd_x sd_y x5 x95 y5 y95
    set boxes {}
    if { [info exists region($unit)] } {
      set boxes $region($unit)
    } elseif { [info exists pin_band($unit)] } {
      set boxes $pin_band($unit)
    }
    if { [llength $boxes] > 0 } {
      set inside 0
      foreach x $xs($unit) y $ys($unit) {
        incr inside [inside_region $x $y $boxes]
      }
      set share [expr { 100.0 * $inside / $count }]
      set in_text [format "%.1f%%" $share]
      set fill [format "%.2f" [expr { $area($unit) / [region_area $boxes] }]]
      set off [format "%.0f" [region_distance $mean_x $mean_y $boxes]]
      if { [info exists region($unit)] && $share < $minimum_inside } {
        lappend failures [format "%s has %.1f%% of its cells inside its region, %.0f%% needed" \
          [string range $unit 7 end] $share $minimum_inside]
      }
    } else {
      set in_text -
      set fill -
      set off -
    }
    puts [format "%-16s %6d %9.0f %9.0f %8.1f %8.1f %11s %11s %7s %6s %6s" \
      [string range $unit 7 end] $count $area($unit) $buffer_area($unit) $mean_x $mean_y \
      [format "%.0f..%.0f" $x5 $x95] [format "%.0f..%.0f" $y5 $y95] $in_text $fill $off]
  }
  foreach group {glue loose} {
    if { [llength $xs($group)] == 0 } {
      continue
    }
    lassign [spread $xs($group) $ys($group)] count mean_x mean_y sd_x sd_y x5 x95 y5 y95
    puts [format "%-16s %6d %9.0f %9s %8.1f %8.1f %11s %11s %7s %6s %6s" \
      $label($group) $count $area($group) - $mean_x $mean_y \
      [format "%.0f..%.0f" $x5 $x95] [format "%.0f..%.0f" $y5 $y95] - - -]
  }

  puts ""
  puts "Parts of the logic units, (own) for cells directly in the unit"
  puts ""
  set header [format "%-30s %6s %8s %8s %6s %6s" part cells x y sd_x sd_y]
  puts $header
  puts [string repeat - [string length $header]]
  foreach part [lsort [array names part_xs]] {
    lassign [spread $part_xs($part) $part_ys($part)] count mean_x mean_y sd_x sd_y
    puts [format "%-30s %6d %8.1f %8.1f %6.1f %6.1f" [string range $part 7 end] $count $mean_x $mean_y $sd_x $sd_y]
  }

  # ============================================================================
  # Data flow
  # ============================================================================

  # Each signal pin of an SRAM or pad is followed through repair buffers,
  # which carry no unit name, to the unit cells at the far end of its net.
  # The reach is the Manhattan distance from the pin to each such cell.
  set buffer_masters {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[123]_1)$}

  proc far_cells { start_iterm } {
    global unit_of buffer_masters
    set found {}
    set seen [dict create]
    set nets [list [$start_iterm getNet]]
    set depth 0
    while { [llength $nets] > 0 && $depth < 12 } {
      set next {}
      foreach net $nets {
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { $iterm == $start_iterm || ![info exists unit_of($inst)] || [[$iterm getMTerm] getName] in {SCD SCE} } {
            continue
          }
          if { $unit_of($inst) != "" } {
            lappend found $inst
          } elseif { [regexp $buffer_masters [[$inst getMaster] getName]] } {
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if { $other_net != "NULL" && $other_net != $net && [$other_net getSigType] == "SIGNAL" } {
                lappend next $other_net
              }
            }
          }
        }
      }
      set nets $next
      incr depth
    }
    return [lsort -unique $found]
  }

  proc add_reach { partner iterm } {
    global unit_of reach
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach inst [far_cells $iterm] {
      lassign [centre [$inst getBBox]] x y
      set key "$unit_of($inst) $partner"
      lappend reach($key) [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    }
  }

  # An SRAM's read data leaves through its wrapper's flops, so their outputs
  # count as the SRAM's pins too.
  foreach inst [$block getInsts] {
    if { ![info exists unit_of($inst)] || ![regexp {^u_core\.([a-z_0-9]+)$} $unit_of($inst) -> sram] } {
      continue
    }
    if { $sram ni $srams } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$iterm isOutputSignal] } {
        add_reach $sram $iterm
      }
    }
  }
  foreach sram $srams {
    foreach iterm [$macro_inst($sram) getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      add_reach $sram $iterm
    }
  }
  foreach inst [array names pad_side] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getName] == "pad" } {
        continue
      }
      add_reach $pad_side($inst) $iterm
    }
  }

  puts ""
  puts "Reach from SRAM and pad pins to the unit cells on their nets (um, Manhattan)"
  puts ""
  set header [format "%-16s %-9s %6s %8s %8s %8s  %-8s" unit partner links mean p90 max expected]
  puts $header
  puts [string repeat - [string length $header]]
  foreach unit $units {
    set keys [lsort [array names reach "$unit *"]]
    foreach key $keys {
      lassign $key - partner
      set sorted [lsort -real $reach($key)]
      set sum 0.0
      foreach value $sorted {
        set sum [expr { $sum + $value }]
      }
      set expected [expr { [info exists partners($unit)] && $partner in $partners($unit) ? "yes" : "-" }]
      if { [string first u_core.$partner $unit] == 0 } {
        set expected own
      }
      puts [format "%-16s %-9s %6d %8.0f %8.0f %8.0f  %-8s" [string range $unit 7 end] $partner \
        [llength $sorted] [expr { $sum / [llength $sorted] }] [percentile $sorted 0.9] [lindex $sorted end] $expected]
    }
  }
  foreach unit $units {
    if { ![info exists partners($unit)] } {
      continue
    }
    foreach partner $partners($unit) {
      if { ![info exists reach([list $unit $partner])] } {
        puts "note: [string range $unit 7 end] has no net to $partner"
      }
    }
  }

  verdict placement_regions $failures
} on error message {
  puts "FAIL placement_regions: $message"
  exit 1
}
