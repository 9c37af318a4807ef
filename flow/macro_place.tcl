# ------------------------------------------------------------------------------
# macro_place.tcl  SRAM placement around the engine channel
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure.
global macro core_left core_bottom site_width row_height

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ==============================================================================
# Sizes and margins (um)
# ==============================================================================

set edge_gap       20.0
set east_gap       90.0
set engine_channel 200.0
set clock_slot     60.0
set row_gap        40.0
set port_c_channel 160.0
set halo           [lindex $::env(MACRO_PLACE_HALO) 0]

# ==============================================================================
# Macros by name
# ==============================================================================

proc to_um { value } {
  return [ord::dbu_to_microns $value]
}

set roles {way0 way1 way2 way3 state ring_a ring_b link_in link_out}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach role $roles {
    if { [regexp "(^|\[^A-Za-z0-9_\])${role}(\[^A-Za-z0-9_\]|\$)" [$inst getName]] } {
      if { [info exists macro($role)] } {
        utl::error FLW 811 "Both [$macro($role) getName] and [$inst getName] match $role."
      }
      set macro($role) $inst
    }
  }
}
foreach role $roles {
  if { ![info exists macro($role)] } {
    utl::error FLW 812 "No SRAM instance matches $role."
  }
  set width($role)  [to_um [[$macro($role) getMaster] getWidth]]
  set height($role) [to_um [[$macro($role) getMaster] getHeight]]
}

# ==============================================================================
# Grid
# ==============================================================================

# Origins snap to the placement sites, which also lie on the manufacturing grid.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set core_left   [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right  [to_um [$core xMax]]
set core_top    [to_um [$core yMax]]

proc snap_x { x } {
  global core_left site_width
  return [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
}

proc snap_y { y } {
  global core_bottom row_height
  return [expr { $core_bottom + round(($y - $core_bottom) / $row_height) * $row_height }]
}

proc place_sram { role x y orientation } {
  global macro
  set x [snap_x $x]
  set y [snap_y $y]
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
}

# ==============================================================================
# Engine band
# ==============================================================================

# The slot between way0 and way1 lies under the clock pad, so the trunk runs
# straight down into the channel. way1 must stay a halo clear of the keep-out.
set clock_pad [$block findInst pad_core_clk]
set slot_centre [expr { ([[$clock_pad getBBox] xMin] + [[$clock_pad getBBox] xMax]) / 2.0 }]
set slot_centre [to_um [expr { round($slot_centre) }]]
set keepout_left $core_right
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set keepout_left [expr { min($keepout_left, [to_um [[$blockage getBBox] xMin]]) }]
  }
}
set slot_limit [expr { $keepout_left - $halo - $width(way1) - $clock_slot / 2.0 }]
if { $slot_centre > $slot_limit } {
  set slot_centre $slot_limit
}

set upper_y [expr { $core_top - $edge_gap - $height(way0) }]
place_sram way0 [expr { $slot_centre - $clock_slot / 2.0 - $width(way0) }] $upper_y N
place_sram way1 [expr { $slot_centre + $clock_slot / 2.0 }] $upper_y N

# The lower row is mirrored, pins up, and runs on east below the keep-out.
set lower_y [expr { $upper_y - $engine_channel - $height(way2) }]
set x [expr { $core_right - $east_gap - $width(state) }]
place_sram state $x $lower_y FS
set x [expr { $x - $row_gap - $width(way3) }]
place_sram way3 $x $lower_y FS
set x [expr { $x - $row_gap - $width(way2) }]
place_sram way2 $x $lower_y FS

# ==============================================================================
# South edge and port C channel
# ==============================================================================

set south_y [expr { $core_bottom + $edge_gap }]
place_sram ring_a [expr { $core_left + $edge_gap }] $south_y FS
place_sram ring_b [expr { $core_right - $edge_gap - $width(ring_b) }] $south_y FS
set link_x [expr { ($core_left + $core_right - $width(link_in)) / 2.0 }]
place_sram link_in $link_x $south_y FS

set link_out_y [expr { $south_y + $height(link_in) + $port_c_channel }]
place_sram link_out $link_x $link_out_y N

# ==============================================================================
# Halos
# ==============================================================================

# A halo box holds the clearance on each side, not coordinates.
set halo_dbu [ord::microns_to_dbu $halo]
foreach role $roles {
  odb::dbBox_create $macro($role) $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ==============================================================================
# Channel mouths
# ==============================================================================

# Blockages one halo deep at the open ends of both channels keep unrelated
# logic from crowding their entrances. They are partial (20 % density) rather
# than SOFT, because global and detailed placement ignore SOFT blockages,
# while detailed placement clears a partial one.
proc mouth { x1 y1 x2 y2 } {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 20
}

proc box_um { role } {
  global macro
  set box [$macro($role) getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

lassign [box_um way0] way0_left way0_bottom
lassign [box_um way2] way2_left - - way2_top
lassign [box_um way1] - - way1_right
lassign [box_um state] - - state_right
set west_end [expr { min($way0_left, $way2_left) }]
mouth [expr { $west_end - $halo }] $way2_top $west_end $way0_bottom
set east_end [expr { min($way1_right, $state_right) }]
mouth $east_end $way2_top [expr { min($east_end + $halo, $keepout_left) }] $way0_bottom

# The gaps in the lower row carry the wires between the channel and the
# middle of the core, so their lower mouths stay clear too.
lassign [box_um way2] - way2_bottom way2_right
lassign [box_um way3] way3_left - way3_right
lassign [box_um state] state_left
mouth $way2_right [expr { $way2_bottom - 2 * $halo }] $way3_left $way2_bottom
mouth $way3_right [expr { $way2_bottom - 2 * $halo }] $state_left $way2_bottom

lassign [box_um link_in] link_left - link_right link_top
lassign [box_um link_out] - link_out_bottom
mouth [expr { $link_left - $halo }] $link_top $link_left $link_out_bottom
mouth $link_right $link_top [expr { $link_right + $halo }] $link_out_bottom
