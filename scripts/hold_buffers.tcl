# ------------------------------------------------------------------------------
# hold_buffers.tcl  Area of hold repair cells against cell area
# ------------------------------------------------------------------------------

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set share_max    8.0
  set hold_pattern [expr { [info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*" }]
  set path_masters {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$}

  # ============================================================================
  # Reference netlist
  # ============================================================================

  # With a DEF written before hold repair, every buffer or delay cell that is
  # new in the layout counts, whatever its name.
  set reference_names {}
  if { [info exists ::env(REFERENCE)] && $::env(REFERENCE) != "" } {
    set reference_file [input_file REFERENCE]
    set stream [open $reference_file]
    set in_components 0
    while { [gets $stream line] >= 0 } {
      if { [regexp {^COMPONENTS } $line] } {
        set in_components 1
      } elseif { [regexp {^END COMPONENTS} $line] } {
        set in_components 0
      } elseif { $in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name] } {
        set in_reference($name) 1
        lappend reference_names $name
      }
    }
    close $stream
    if { [llength $reference_names] == 0 } {
      error "no components read from $reference_file"
    }
    puts "reference $reference_file, [llength $reference_names] components"
  } else {
    puts "hold cells named $hold_pattern"
  }

  # ============================================================================
  # Areas
  # ============================================================================

  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set other_delays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    incr cells
    set cell_area [expr { $cell_area + $area }]

    set name [$inst getName]
    set path_cell [regexp $path_masters [$master getName]]
    if { [llength $reference_names] > 0 } {
      set hold [expr { $path_cell && ![info exists in_reference($name)] }]
    } else {
      set hold [expr { $path_cell && [string match $hold_pattern $name] }]
    }
    if { $hold } {
      incr hold_cells
      set hold_area [expr { $hold_area + $area }]
    } elseif { [string match sg13g2_dlygate* [$master getName]] } {
      lappend other_delays $name
    }
  }
  if { $cells == 0 } {
    error "no standard cells in $def_file"
  }

  set share [expr { 100.0 * $hold_area / $cell_area }]
  puts [format "cells      %8d   area %12.1f um2" $cells $cell_area]
  puts [format "hold cells %8d   area %12.1f um2   %5.2f%% of cell area" $hold_cells $hold_area $share]
  puts [format "other delay cells %d %s" [llength $other_delays] [lrange $other_delays 0 4]]

  set failures {}
  if { $share >= $share_max } {
    lappend failures [format "hold cells take %.2f%% of cell area, limit %.0f%%" $share $share_max]
  }
  verdict hold_buffers $failures
} on error message {
  puts "FAIL hold_buffers: $message"
  exit 1
}
