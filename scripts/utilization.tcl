# ------------------------------------------------------------------------------
# utilization.tcl  Starting utilization with the keep-out excluded
# ------------------------------------------------------------------------------

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set keepout_size 300.0
  set target       [expr { [info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 54.0 }]
  set tolerance    [expr { [info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 2.0 }]

  # ============================================================================
  # Areas
  # ============================================================================

  # The rows are cut at the keep-out and under the SRAMs, so their box can be
  # smaller than the core: the flow's core outline is given instead.
  if { ![info exists ::env(CORE_AREA)] || [llength $::env(CORE_AREA)] != 4 } {
    error "CORE_AREA must give the core outline as x1 y1 x2 y2 in um"
  }
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  set core_width  [expr { $core_x2 - $core_x1 }]
  set core_height [expr { $core_y2 - $core_y1 }]
  if { $core_width < $keepout_size || $core_height < $keepout_size } {
    error "core $core_width x $core_height um is smaller than the keep-out"
  }
  set core_area [expr { $core_width * $core_height }]
  set free_area [expr { $core_area - $keepout_size * $keepout_size }]

  set cells 0
  set placed 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    if { [$master getType] == "BLOCK" } {
      incr macros
      set macro_area [expr { $macro_area + $area }]
    } elseif { [string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      incr cells
      if { [$inst isPlaced] } {
        incr placed
      }
      set cell_area [expr { $cell_area + $area }]
    }
  }
  if { $cells == 0 } {
    error "no standard cells in $def_file"
  }

  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $free_area }]
  puts [format "core        %8.1f x %8.1f um   %12.1f um2" $core_width $core_height $core_area]
  puts [format "keep-out    %8.1f x %8.1f um   %12.1f um2" $keepout_size $keepout_size [expr { $keepout_size * $keepout_size }]]
  puts [format "cells       %8d of %8d placed   %12.1f um2" $placed $cells $cell_area]
  puts [format "macros      %8d                 %12.1f um2" $macros $macro_area]
  puts [format "utilization %8.2f%%, bound %.1f%% +/- %.1f" $utilization $target $tolerance]

  set failures {}
  if { abs($utilization - $target) > $tolerance } {
    lappend failures [format "utilization %.2f%% outside %.1f%% +/- %.1f" $utilization $target $tolerance]
  }
  verdict utilization $failures
} on error message {
  puts "FAIL utilization: $message"
  exit 1
}
