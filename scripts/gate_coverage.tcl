# ------------------------------------------------------------------------------
# gate_coverage.tcl  Flops behind the regional gates and their enable checks
# ------------------------------------------------------------------------------

set with_timing 1

try {
  source [file join [file dirname [info script]] read_design.tcl]

  # ============================================================================
  # Targets
  # ============================================================================

  set core_clock   CORE_CLK
  set gate_count   5
  set coverage_min 85.0

  set period [get_property [get_clocks $core_clock] period]
  sta::find_timing -full_update

  # ============================================================================
  # Regional gates
  # ============================================================================

  set gates {}
  set bank_gates {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match *u_gate_* [$inst getName]] } {
      lappend gates $inst
      set gate_net([[$inst findITerm GCLK] getNet]) [$inst getName]
    } else {
      lappend bank_gates $inst
    }
  }
  if { [llength $gates] != $gate_count } {
    error "found [llength $gates] regional gates, not $gate_count"
  }

  # ============================================================================
  # Coverage
  # ============================================================================

  # A clock net is behind a gate when it is the gate's output or is reached
  # from it through single-input cells (buffers, inverters, delay cells) and
  # through the clock pins of bank gates.
  proc region_of { net } {
    upvar #0 gate_net gate_net region_cache region_cache
    if { [info exists region_cache($net)] } {
      return $region_cache($net)
    }
    set region ""
    set region_cache($net) ""
    if { [info exists gate_net($net)] } {
      set region $gate_net($net)
    } else {
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inputs {}
        set driver [$iterm getInst]
        if { [string match sg13g2_*lgcp_* [[$driver getMaster] getName]] } {
          set inputs [list [$driver findITerm CLK]]
        } else {
          foreach pin [$driver getITerms] {
            if { [$pin isInputSignal] } {
              lappend inputs $pin
            }
          }
        }
        if { [llength $inputs] == 1 && [[lindex $inputs 0] getNet] != "NULL" } {
          set region [region_of [[lindex $inputs 0] getNet]]
        }
      }
    }
    set region_cache($net) $region
    return $region
  }

  set flops 0
  set gated 0
  foreach gate $gates {
    set behind([$gate getName]) 0
  }
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_clock_gate] || [get_property $cell is_memory] } {
      continue
    }
    if { [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $core_clock] < 0 } {
      continue
    }
    incr flops
    set net [[sta::sta_to_db_pin $pin] getNet]
    set region [region_of $net]
    if { $region != "" } {
      incr gated
      incr behind($region)
    }
  }
  if { $flops == 0 } {
    error "no flop is clocked by $core_clock"
  }

  set failures {}
  set share [expr { 100.0 * $gated / $flops }]
  foreach gate $gates {
    puts [format "gate      %-40s %6d flops" [$gate getName] $behind([$gate getName])]
  }
  puts [format "coverage  %d of %d %s flops behind a regional gate, %.1f%%" $gated $flops $core_clock $share]
  if { $share < $coverage_min } {
    lappend failures [format "%.1f%% of %s flops gated, under %.0f%%" $share $core_clock $coverage_min]
  }

  # ============================================================================
  # Enable checks
  # ============================================================================

  # An enable must be timed by the gate's own check, against the next clock
  # edge for setup and the same edge for hold, with no exception on the path.
  # Bank gates are held to the same, and summed up by unit.
  foreach gate [concat $gates $bank_gates] {
    set bank [expr { [lsearch -exact $bank_gates $gate] >= 0 }]
    set pin [get_pins "[$gate getName]/GATE"]
    foreach {min_max role} {max setup min hold} {
      set ends [find_timing_paths -to $pin -path_delay $min_max]
      if { [llength $ends] == 0 || [[lindex $ends 0] is_unconstrained] } {
        lappend failures "[$gate getName] enable has no $role check"
        continue
      }

      # Path ends go stale once another report runs, so they are read first.
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set kind check
      if { [$end is_path_delay] } {
        set kind "path delay exception"
      } elseif { !([$end is_check] || [$end is_gated_clock]) } {
        set kind "no gate check"
      }

      sta::redirect_string_begin
      report_checks -to $pin -path_delay $min_max -format full_clock_expanded
      set text [sta::redirect_string_end]
      set edges [regexp -all -line -inline {^ *-?[0-9.]+ +(-?[0-9.]+) +clock \S+ \((?:rise|fall) edge\)} $text]
      if { [llength $edges] != 4 } {
        error "cannot read the clock edges of the $role check on [get_full_name $pin]"
      }
      set cycle [expr { [lindex $edges 3] - [lindex $edges 1] }]
      if { $kind == "check" && (($role == "setup" && ($cycle <= 0.0 || $cycle > $period + 0.01))
                                || ($role == "hold" && ($cycle > 0.01 || $cycle <= -$period))) } {
        set kind "cycle exception"
      }
      if { $bank } {
        regexp {^(u_core\.[a-z_]+)\.} [$gate getName] -> unit
        lappend bank_slack($unit,$role) $slack
      } else {
        puts [format "enable    %-40s %-5s slack %7.3f ns   capture after %6.3f ns   %s" \
          [$gate getName] $role $slack $cycle $kind]
      }
      if { $kind != "check" } {
        lappend failures "[$gate getName] enable $role has a $kind"
      } elseif { $slack < 0.0 } {
        lappend failures [format "%s enable %s slack %.3f ns" [$gate getName] $role $slack]
      }
    }
  }

  foreach key [lsort [array names bank_slack *,setup]] {
    set unit [lindex [split $key ,] 0]
    if { ![info exists bank_slack($unit,hold)] } {
      continue
    }
    puts [format "bank      %-40s %4d gates   setup slack from %7.3f ns   hold slack from %7.3f ns" \
      $unit [llength $bank_slack($unit,setup)] [tcl::mathfunc::min {*}$bank_slack($unit,setup)] \
      [tcl::mathfunc::min {*}$bank_slack($unit,hold)]]
  }

  verdict gate_coverage $failures
} on error message {
  puts "FAIL gate_coverage: $message"
  exit 1
}
