# ------------------------------------------------------------------------------
# read_design.tcl  Kit views, layout and timing set-up for the checks
# ------------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_home   [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set pdk_root    [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set platform    $flow_home/platforms/ihp-sg13g2
set kit         $pdk_root/ihp-sg13g2/libs.ref
set srams       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

proc verdict { name failures } {
  if { [llength $failures] == 0 } {
    puts "PASS $name"
    exit 0
  }
  puts "FAIL $name: [join $failures {; }]"
  exit 1
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    error "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    error "$variable $::env($variable) cannot be read"
  }
  return $::env($variable)
}

# ==============================================================================
# Layout
# ==============================================================================

set def_file [input_file DEF]

foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
  read_lef $platform/lef/$lef
}
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# ==============================================================================
# Libraries
# ==============================================================================

if { [info exists with_timing] && $with_timing } {
  if { ![info exists ::env(CORNER)] } {
    error "CORNER is not set (slow, typ or fast)"
  }
  set corner $::env(CORNER)
  switch -- $corner {
    slow {
      set cell_lib sg13g2_stdcell_slow_1p08V_125C
      set pad_lib  sg13g2_io_slow_1p08V_3p0V_125C
      set sram_lib slow_1p08V_125C
    }
    typ {
      set cell_lib sg13g2_stdcell_typ_1p20V_25C
      set pad_lib  sg13g2_io_typ_1p2V_3p3V_25C
      set sram_lib typ_1p20V_25C
    }
    fast {
      set cell_lib sg13g2_stdcell_fast_1p32V_m40C
      set pad_lib  sg13g2_io_fast_1p32V_3p6V_m40C
      set sram_lib fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner (slow, typ or fast)"
    }
  }
  read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
  read_liberty $kit/sg13g2_io/lib/$pad_lib.lib
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
  }
}

read_def $def_file
set block [ord::get_db_block]

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

if { [info exists with_timing] && $with_timing } {
  set sdc_file [expr { [info exists ::env(SDC)] ? [input_file SDC] : "$project_dir/constraints/func.sdc" }]
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
    read_spef [input_file SPEF]
    set parasitics "extracted from $::env(SPEF)"
  } else {
    # Wire values fitted to sign-off's extraction, at this corner
    set ::layer_rc_corner $corner
    source $project_dir/flow/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "corner $corner, constraints $sdc_file, parasitics $parasitics"
}
