# ------------------------------------------------------------------------------
# floorplan.tcl  Keep-out for the process monitor
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

# ==============================================================================
# Keep-out square
# ==============================================================================

# The north-east corner of the core holds the process monitor and its ESD
# clamp. It takes no cells, macros, signal wires or supply wires below
# TopMetal1.
set keepout_size [ord::microns_to_dbu 300.0]
set x1 [expr { [$core xMax] - $keepout_size }]
set y1 [expr { [$core yMax] - $keepout_size }]
set x2 [$core xMax]
set y2 [$core yMax]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# ==============================================================================
# Rows
# ==============================================================================

# Rows are cut short at the keep-out, so that the Metal1 rails of the grid,
# which follow the rows, stay out of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box xMax] <= $x1 } {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  set sites  [expr { ($x1 - [lindex $origin 0]) / $pitch }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
}
