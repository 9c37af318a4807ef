# ------------------------------------------------------------------------------
# place_case.tcl  Placed DEF of a small case netlist
# ------------------------------------------------------------------------------

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set pdk_root  [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set platform  $flow_home/platforms/ihp-sg13g2
set sram_dir  $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram

# ==============================================================================
# Netlist
# ==============================================================================

foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef} {
  read_lef $platform/lef/$lef
}
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(CASE)
link_design redbox

# ==============================================================================
# Floorplan
# ==============================================================================

set core_area [expr { [info exists ::env(CORE_AREA)] ? $::env(CORE_AREA) : "300 300 1300 900" }]
initialize_floorplan -die_area {0 0 1600 1200} -core_area $core_area -site CoreSite
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Pads in a row below the core, the SRAM 500 um in from the core's east edge
set pad_x 300
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    $inst setLocation [expr { [$core xMax] - [ord::microns_to_dbu 500] }] [expr { [$core yMax] - [ord::microns_to_dbu 300] }]
    $inst setPlacementStatus FIRM
  } elseif { [string match PAD* [$master getType]] } {
    $inst setLocation [ord::microns_to_dbu $pad_x] [ord::microns_to_dbu 10]
    $inst setPlacementStatus FIRM
    incr pad_x 100
  }
}

# ==============================================================================
# Placement
# ==============================================================================

# Cells start in one block 100 um inside the core's south-west corner and are
# legalized from there.
set index 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set x [expr { [$core xMin] + [ord::microns_to_dbu [expr { 100 + ($index % 12) * 20 }]] }]
  set y [expr { [$core yMin] + [ord::microns_to_dbu [expr { 100 + ($index / 12) * 12 }]] }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement

# ==============================================================================
# Hold repair
# ==============================================================================

# A large margin makes the resizer add hold cells under its own names.
if { [info exists ::env(HOLD_MARGIN)] } {
  read_sdc [file join [file dirname [info script]] clock_case.sdc]
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# ==============================================================================
# Power grid
# ==============================================================================

if { [info exists ::env(CURRENT_CSV)] } {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins {TopMetal2}
  add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 75.6 -offset 13.6
  add_pdn_stripe -grid core -layer TopMetal2 -width 3.6 -pitch 75.6 -offset 13.6
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
  pdngen

  create_clock -period 8.333 [get_ports core_clk]
  set_pdnsim_net_voltage -net VDD -voltage 1.2
  analyze_power_grid -net VDD -enable_em -em_outfile $::env(CURRENT_CSV)
}

write_def $::env(OUT)
