# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ------------------------------------------------------------------------------

# Run by make eco through the flow's own shell, so that its settings are set,
# as the flow variant eco. It writes 6_1_fill.odb and .sdc of that variant,
# from which the flow's final report and GDS steps go on as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

# ==============================================================================
# Load
# ==============================================================================

set base_results [file join [file dirname $::env(RESULTS_DIR)] base]
if { [info exists ::env(ECO_DATABASE)] } {
  set database $::env(ECO_DATABASE)
} else {
  set database [file join $base_results 6_final.odb]
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
load_modes

# Wire values fitted to sign-off's extraction, one set a corner
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

# Parasitics of sign-off, one file a corner, are taken where they are given.
# Otherwise the routed wires are extracted here.
proc read_parasitics { } {
  if { [info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)] } {
    foreach { scene corner } {slow SLOW shift_slow SLOW fast FAST shift_fast FAST} {
      read_spef -corner $scene $::env(ECO_SPEF_$corner)
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/eco.spef
    read_spef $::env(OBJECTS_DIR)/eco.spef
  }
}
read_parasitics

set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

report_wns
report_tns
report_wns -min
report_tns -min

# ==============================================================================
# Snapshot
# ==============================================================================

# Each net's pins and each cell's place and master are noted, so that only
# the nets that the repair touches lose their wires.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set before([$net getName]) [net_pins $net]
  }
}

# ==============================================================================
# Repair
# ==============================================================================

# Fill cells give way to the new and resized cells. The cells that stand are
# locked while the new ones are legalized, so that nothing else moves.
remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  set status([$inst getName]) [$inst getPlacementStatus]
}

# Only what sign-off would fail is repaired: no margin is asked for by
# default, and the electrical repair, which also buffers against crosstalk
# that no limit covers, runs only when asked.
set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0 }]
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  repair_design
}
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists status($name)] && $status($name) == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists status($name)] } {
    $inst setPlacementStatus $status($name)
  }
}

# ==============================================================================
# Reroute
# ==============================================================================

set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists before($name)] || $before($name) != [net_pins $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 891 "Rerouting $touched nets that the repair touched."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_parasitics
report_wns
report_tns
report_wns -min
report_tns -min

# ==============================================================================
# Write
# ==============================================================================

set_mode func
orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
