# ------------------------------------------------------------------------------
# slew_check.tcl  Every data net at the design's slew limit, one mode and corner
# ------------------------------------------------------------------------------

# Stands in for the part of sign-off's electrical check that sign-off cannot
# serve: the design's 1.0 ns slew limit (RedBox Specification, section 11.7)
# leaves the board side of the output pads out, and sign-off can list the pad
# pins there but not their bond pads, a cover cell on the same wireless net.
# This check times the routed layout with sign-off's parasitics of the corner
# and the mode's constraints, and fails on any pin over the limit other than
# the pins on an output port's net (the pad's pad pin, its bond pad) and the
# ports. It reports the worst slew of the data nets and the count over the
# limit. SLEW_LIMIT overrides the limit for the fault case.
try {
  set with_timing 1
  source [file join [file dirname [info script]] read_design.tcl]

  set mode [file rootname [file tail $sdc_file]]
  set limit [expr { [info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 1.0 }]
  set listed_from [expr { $limit * 0.6 }]

  # Board side: every pin on an output port's net
  set board {}
  set board_nets 0
  foreach port [get_ports *] {
    if { [get_property $port direction] != "output" } {
      continue
    }
    incr board_nets
    # A port's net carries the port's name in the flat layout.
    set net [get_nets -quiet [get_full_name $port]]
    if { [llength $net] != 1 } {
      error "output port [get_full_name $port] has no net of its name"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set board [get_full_name $pin] 1
    }
  }

  # Every pin above 0.6 of the limit, from the timer's own list
  set_max_transition $listed_from [current_design]
  set report [file join [file dirname $::env(SLEW_OUT)] [file rootname [file tail $::env(SLEW_OUT)]].rpt]
  report_check_types -max_slew -violators > $report

  set stream [open $report]
  set over {}
  set seen {}
  set worst_slew 0.0
  set worst_pin {}
  set listed 0
  set left_out 0
  while { [gets $stream line] >= 0 } {
    if { ![regexp {VIOLATED} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew slack] } {
      error "unparsed line in $report: $line"
    }
    if { [dict exists $seen $pin] } {
      continue
    }
    dict set seen $pin 1
    incr listed
    if { [dict exists $board $pin] || [llength [get_ports -quiet $pin]] == 1 } {
      incr left_out
      continue
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin $pin
    }
    if { $slew > $limit } {
      lappend over [format "%s %.3f ns" $pin $slew]
    }
  }
  close $stream

  set name "slew_check $mode $corner"
  set worst [expr { $worst_pin == {} ? "none over $listed_from ns" : [format "%.3f ns at %s" $worst_slew $worst_pin] }]
  set out [open $::env(SLEW_OUT) w]
  puts $out "mode $mode corner $corner limit $limit worst $worst over [llength $over] board_side $left_out"
  foreach item $over {
    puts $out "over $item"
  }
  close $out
  puts "$name: limit $limit ns; worst data-net slew $worst; [llength $over] pins over the limit;\
    $left_out pins over [format %.2f $listed_from] ns left out as the board side (the ports and the\
    [dict size $board] pins on the $board_nets output ports' nets)"
  if { [llength $over] > 0 } {
    puts "FAIL slew_check: [llength $over] pins over $limit ns in $mode at $corner, first [lindex $over 0]"
    exit 1
  }
  puts "PASS slew_check"
} on error { message } {
  puts "FAIL slew_check: $message"
  exit 1
}
exit 0
