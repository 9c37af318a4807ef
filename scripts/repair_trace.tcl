# ------------------------------------------------------------------------------
# repair_trace.tcl  Cells of one stage database, or sign-off figures of cells
# ------------------------------------------------------------------------------

# Two uses, chosen by the environment:
#
#   STAGE_DEF=<DEF written beside a stage database> OUT=<tsv>
#       every standard cell of the stage (fill, tap and antenna cells
#       apart) with its master, the net on its first output and its area,
#       one line each.
#
#   DEF=<routed DEF> SDC=<mode> CORNER=<slow|fast> SPEF=<sign-off extraction>
#   CELLS=<list> OUT=<tsv>
#       for each cell named in the list (one name a line): the worst setup
#       (slow) or hold (fast) slack of the paths through its output pin, the
#       largest slew on the net that it drives and that net's capacitance,
#       timed by OpenSTA on sign-off's extraction with the project's
#       constraints.
#
# scripts/repair_trace.py runs both and writes the table of the RedBox
# Specification, section 11.9.

proc write_lines { path lines } {
  set channel [open $path.part w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $path.part $path
}

try {
  if { ![info exists ::env(OUT)] || $::env(OUT) == "" } {
    error "OUT is not set"
  }

  if { [info exists ::env(STAGE_DEF)] } {
    # ==========================================================================
    # Cells of a stage
    # ==========================================================================
    set ::env(DEF) $::env(STAGE_DEF)
    source [file join [file dirname [info script]] read_design.tcl]
    set lines {}
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
        continue
      }
      set output [$inst getFirstOutput]
      set net "-"
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set net [[$output getNet] getName]
      }
      set master [$inst getMaster]
      set area [expr { [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2 }]
      lappend lines [join [list [$inst getName] [$master getName] $net [format %.4f $area]] \t]
    }
    if { [llength $lines] == 0 } {
      error "no standard cells in $def_file"
    }
    write_lines $::env(OUT) $lines
    puts "PASS repair_trace: [llength $lines] cells of $def_file"
  } else {
    # ==========================================================================
    # Sign-off figures of named cells
    # ==========================================================================
    set with_timing 1
    source [file join [file dirname [info script]] read_design.tcl]
    if { ![info exists ::env(SPEF)] || $::env(SPEF) == "" } {
      error "SPEF is not set: the figures are sign-off's extraction only"
    }
    set channel [open [input_file CELLS]]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set property [expr { $corner == "fast" ? "slack_min" : "slack_max" }]
    set scene [sta::cmd_scene]
    set lines {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "cell $name is not in $def_file"
      }
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        error "cell $name drives no net"
      }
      set pin [get_pins $name/[[$output getMTerm] getName]]
      set slack [get_property $pin $property]
      set net [get_nets -of_objects $pin]
      set slew [get_property $pin slew_max]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set slew [expr { max($slew, [get_property $load slew_max]) }]
      }
      set load [expr { [$net capacitance $scene max] * 1e15 }]
      lappend lines [join [list $name $slack [format %.4f $slew] [format %.2f $load]] \t]
    }
    write_lines $::env(OUT) $lines
    puts "PASS repair_trace: [llength $lines] cells timed at $corner with $sdc_file"
  }
} on error { message } {
  puts "FAIL repair_trace: $message"
  exit 1
}
exit 0
