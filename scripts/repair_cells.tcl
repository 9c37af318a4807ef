# ------------------------------------------------------------------------------
# repair_cells.tcl  Count and area of repair buffers and hold cells
# ------------------------------------------------------------------------------

try {
  source [file join [file dirname [info script]] read_design.tcl]

  # Kinds by the name the repair gives a new cell
  set kinds {
    rebuffer  {^rebuffer[0-9]}
    split     {^split[0-9]}
    wire      {^wire[0-9]}
    max_cap   {^max_cap[0-9]}
    max_slew  {^(load_slew|max_slew)[0-9]}
    max_length {^max_length[0-9]}
    fanout    {^fanout[0-9]}
    input     {^input[0-9]}
    output    {^output[0-9]}
    hold      {^hold[0-9]}
    delay     {^dly[0-9]}
  }
  set hold_kinds {hold delay}

  foreach { kind pattern } $kinds {
    set count($kind) 0
    set area($kind)  0.0
    set tied($kind)  0
  }

  # ============================================================================
  # Cells
  # ============================================================================

  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      continue
    }
    set inst_area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    incr cells
    set cell_area [expr { $cell_area + $inst_area }]

    set name [$inst getName]
    foreach { kind pattern } $kinds {
      if { ![regexp $pattern $name] } {
        continue
      }
      incr count($kind)
      set area($kind) [expr { $area($kind) + $inst_area }]

      # A buffer fed by a tie cell carries a constant, so no slack margin
      # asked for it.
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if { $driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
          incr tied($kind)
        }
      }
      break
    }
  }
  if { $cells == 0 } {
    error "no standard cells in $def_file"
  }

  # ============================================================================
  # Report
  # ============================================================================

  puts "repair cells of $def_file"
  puts [format "%-12s %7s %12s %8s %10s" kind cells "area um2" "% area" "tie-fed"]
  set repair_count 0
  set repair_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach { kind pattern } $kinds {
    puts [format "%-12s %7d %12.1f %8.2f %10d" $kind $count($kind) $area($kind) \
      [expr { 100.0 * $area($kind) / $cell_area }] $tied($kind)]
    if { $kind in $hold_kinds } {
      incr hold_count $count($kind)
      set hold_area [expr { $hold_area + $area($kind) }]
    } else {
      incr repair_count $count($kind)
      set repair_area [expr { $repair_area + $area($kind) }]
    }
  }
  puts [format "%-12s %7d %12.1f %8.2f" "buffers" $repair_count $repair_area [expr { 100.0 * $repair_area / $cell_area }]]
  puts [format "%-12s %7d %12.1f %8.2f" "hold cells" $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
  puts [format "%-12s %7d %12.1f" "all cells" $cells $cell_area]
  puts "PASS repair_cells"
} on error { message } {
  puts "FAIL repair_cells: $message"
  exit 1
}
exit 0
