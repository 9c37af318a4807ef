# ------------------------------------------------------------------------------
# pdn.tcl  Core and SRAM power grid
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# Metal1 rails follow the rows, which stop at the keep-out. TopMetal1 and
# TopMetal2 may cross it.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6  -pitch 75.6 -offset 13.6 -extend_to_core_ring

# TopMetal2 keeps 5 um from the 10 um ring wherever they run side by side
# (TM2.bR). An offset of 13.6 left the last stripe 4.2 um below the north ring.
add_pdn_stripe -grid core -layer TopMetal2 -width 3.6  -pitch 75.6 -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) are upright Metal4 strips.
# Horizontal Metal5 stripes cross all of them and reach up to TopMetal1.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] && [lsearch -exact $sram_masters $master] < 0 } {
    lappend sram_masters $master
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient {R0 R180 MX MY} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
