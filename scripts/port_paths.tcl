# ------------------------------------------------------------------------------
# port_paths.tcl  MII and RMII port paths through their pads
# ------------------------------------------------------------------------------

try {
  set project_dir [file normalize [file join [file dirname [info script]] ..]]
  set flow_home   [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set pdk_root    [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
  set platform    $flow_home/platforms/ihp-sg13g2
  set kit         $pdk_root/ihp-sg13g2/libs.ref
  set srams       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

  proc input_file { variable } {
    if { ![info exists ::env($variable)] || $::env($variable) == "" } {
      error "$variable is not set"
    }
    if { ![file readable $::env($variable)] } {
      error "$variable $::env($variable) cannot be read"
    }
    return $::env($variable)
  }

  # ============================================================================
  # Libraries
  # ============================================================================

  # One corner a run, with the cell, pad and SRAM views that sign-off
  # takes for it: cells from the platform, pads and SRAMs from the kit.
  set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
  switch -- $corner {
    slow {
      set cell_lib sg13g2_stdcell_slow_1p08V_125C
      set pad_lib  sg13g2_io_slow_1p08V_3p0V_125C
      set sram_lib slow_1p08V_125C
    }
    fast {
      set cell_lib sg13g2_stdcell_fast_1p32V_m40C
      set pad_lib  sg13g2_io_fast_1p32V_3p6V_m40C
      set sram_lib fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner (slow or fast)"
    }
  }
  read_liberty $platform/lib/$cell_lib.lib
  read_liberty $kit/sg13g2_io/lib/$pad_lib.lib
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
  }

  # ============================================================================
  # Layout, constraints and parasitics
  # ============================================================================

  set def_file  [input_file DEF]
  set spef_file [input_file SPEF]
  set sdc_file  [expr { [info exists ::env(SDC)] ? [input_file SDC] : "$project_dir/constraints/func.sdc" }]

  foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
    read_lef $platform/lef/$lef
  }
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  read_def $def_file

  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  puts "corner $corner, design $def_file"
  puts "constraints $sdc_file, parasitics $spef_file"

  # ============================================================================
  # Paths
  # ============================================================================

  set interfaces {
    "MII A input"   from {mii_a_rxd[*] mii_a_rx_dv mii_a_rx_er}
    "MII A output"  to   {mii_a_txd[*] mii_a_tx_en mii_a_tx_er}
    "MII B input"   from {mii_b_rxd[*] mii_b_rx_dv mii_b_rx_er}
    "MII B output"  to   {mii_b_txd[*] mii_b_tx_en mii_b_tx_er}
    "RMII C input"  from {rmii_c_rxd[*] rmii_c_crs_dv rmii_c_rx_er}
    "RMII C output" to   {rmii_c_txd[*] rmii_c_tx_en}
  }

  set summary {}
  foreach {label direction names} $interfaces {
    set ports [get_ports $names]
    if { [llength $ports] == 0 } {
      error "no ports $names"
    }
    foreach delay {max min} {
      set ends [find_timing_paths -$direction $ports -path_delay $delay]
      if { [llength $ends] == 0 } {
        error "no $delay path $direction $names"
      }
      set end [lindex $ends 0]
      lappend summary [format "%-14s %-4s %-50s %-50s %8.3f" $label $delay \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]

      puts ""
      puts "==== $label, $delay"
      report_checks -$direction $ports -path_delay $delay -fields {input_pin slew cap} \
        -format full_clock_expanded -digits 3
    }
  }

  puts ""
  puts [format "%-14s %-4s %-50s %-50s %8s" path check startpoint endpoint "slack ns"]
  foreach line $summary {
    puts $line
  }
} on error message {
  puts "FAIL port_paths: $message"
  exit 1
}
