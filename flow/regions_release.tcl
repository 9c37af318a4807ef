# ------------------------------------------------------------------------------
# regions_release.tcl  Unit regions dropped once placement ends
# ------------------------------------------------------------------------------

# Clock tree and repair buffers join no group, and the router keeps every
# cell outside a group off a region's rows, whatever the region's type. The
# regions are therefore dropped after detailed placement, so that those
# buffers can stand among the cells that they serve.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
