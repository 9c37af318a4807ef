# ------------------------------------------------------------------------------
# stage_timing.tcl  Endpoint slacks and net loads of one layout stage
# ------------------------------------------------------------------------------

proc required { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    error "$variable is not set"
  }
  return $::env($variable)
}

proc readable { variable } {
  set path [required $variable]
  if { ![file readable $path] } {
    error "$variable $path cannot be read"
  }
  return $path
}

try {
  set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set pdk_root  [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
  set platform  $flow_home/platforms/ihp-sg13g2
  set kit       $pdk_root/ihp-sg13g2/libs.ref
  set srams     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
  set layer_rc  [file normalize [file join [file dirname [info script]] .. flow layer_rc.tcl]]

  set def_file    [readable DEF]
  set sdc_file    [readable SDC]
  set corner      [required CORNER]
  set parasitics  [required PARASITICS]
  set clocks      [required CLOCKS]
  set out_file    [required TIMING_OUT]

  # ============================================================================
  # Libraries, as sign-off reads them
  # ============================================================================

  switch -- $corner {
    slow {
      set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      set pad_lib  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
      set sram_lib slow_1p08V_125C
    }
    fast {
      set cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      set pad_lib  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
      set sram_lib fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner (slow or fast)"
    }
  }
  read_liberty $cell_lib
  read_liberty $pad_lib
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
  }

  # ============================================================================
  # Layout
  # ============================================================================

  foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
    read_lef $platform/lef/$lef
  }
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  read_def $def_file

  # ============================================================================
  # Constraints
  # ============================================================================

  read_sdc $sdc_file
  switch -- $clocks {
    ideal      { }
    propagated { set_propagated_clock [all_clocks] }
    default    { error "unknown CLOCKS $clocks (ideal or propagated)" }
  }

  # Sign-off also times recovery, removal and clock gating checks, so the
  # same endpoints are timed here at every stage.
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # ============================================================================
  # Parasitics
  # ============================================================================

  # Parasitics are read or estimated after the constraints, because the board
  # load of set_load does not reach a net that was reduced before it.
  switch -- $parasitics {
    placement {
      # Wire values fitted to sign-off's extraction, at this corner
      set ::layer_rc_corner $corner
      source $layer_rc
      estimate_parasitics -placement
    }
    global_route {
      # The router's guides give no parasitics here, so the stage's placement
      # is routed again with the flow's layers and capacities.
      if { ![info exists ::env(MIN_ROUTING_LAYER)] } {
        set ::env(MIN_ROUTING_LAYER) Metal2
        set ::env(MAX_ROUTING_LAYER) Metal5
      }
      source [file join [file dirname [info script]] .. flow fastroute.tcl]
      global_route -allow_congestion
      set ::layer_rc_corner $corner
      source $layer_rc
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef [readable SPEF]
    }
    default {
      error "unknown PARASITICS $parasitics (placement, global_route or extracted)"
    }
  }

  # ============================================================================
  # Endpoints
  # ============================================================================

  set out [open $out_file w]
  puts $out "# stage_timing.tcl: $def_file, $sdc_file, $corner corner, $parasitics parasitics, $clocks clocks"

  set ends 0
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [$end slack]
      puts $out [format "end\t%s\t%s\t%.6f\t%s" $side [$end check_role] [expr { $slack * 1e9 }] \
        [get_full_name [$end pin]]]
      incr ends
    }
  }
  if { $ends == 0 } {
    error "no timed endpoint in $def_file"
  }

  # ============================================================================
  # Net loads
  # ============================================================================

  # Capacitance limits of the standard cell outputs, in fF, from the Liberty
  # text, since the timer gives no limit for one pin
  set stream [open $cell_lib]
  set cell {}
  set pin_name {}
  set default_limit 0.0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      set default_limit [expr { $value * 1e3 }]
    } elseif { [regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell] } {
      set pin_name {}
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin_name] } {
    } elseif { [regexp {^\s*direction\s*:\s*output} $line] && $cell != {} && $pin_name != {}
               && ![info exists limit($cell/$pin_name)] } {
      set limit($cell/$pin_name) $default_limit
    } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin_name != {} } {
      set limit($cell/$pin_name) [expr { $value * 1e3 }]
    }
  }
  close $stream
  if { [array size limit] == 0 } {
    error "no output pin limits read from $cell_lib"
  }

  # Total load of each net with one driving pin, in fF, beside that pin, its
  # master and limit (0 without one) and the net's load pins, so that nets
  # are matched across stages by name, driver and loads.
  set scene [sta::cmd_scene]
  set nets 0
  foreach net [get_nets *] {
    set driver {}
    set loads {}
    set iterator [$net pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [$pin is_top_level_port] || [$pin is_load] } {
        lappend loads [get_full_name $pin]
      } elseif { [$pin is_driver] } {
        lappend driver $pin
      }
    }
    $iterator finish
    if { [llength $driver] != 1 || [llength $loads] == 0 } {
      continue
    }
    set driver [lindex $driver 0]
    set load   [expr { [$net capacitance $scene max] * 1e15 }]
    set master [get_property [$driver instance] ref_name]
    set key    $master/[get_property $driver lib_pin_name]
    set pin_limit [expr { [info exists limit($key)] ? $limit($key) : 0.0 }]
    puts $out [format "net\t%s\t%s\t%s\t%.4f\t%.1f\t%s" [get_full_name $net] [get_full_name $driver] \
      $master $load $pin_limit [join [lsort $loads] " "]]
    incr nets
  }
  if { $nets == 0 } {
    error "no driven net in $def_file"
  }

  puts $out "done\t$ends\t$nets"
  close $out
  puts "PASS stage_timing: $ends endpoints, $nets nets"
} on error { message } {
  puts "FAIL stage_timing: $message"
  exit 1
}
exit 0
