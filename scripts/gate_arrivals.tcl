# ------------------------------------------------------------------------------
# gate_arrivals.tcl  CORE_CLK arrival at the five regional gates
# ------------------------------------------------------------------------------

set with_timing 1

try {
  source [file join [file dirname [info script]] read_design.tcl]

  set out_file [expr { [info exists ::env(GATES_OUT)] ? $::env(GATES_OUT) : "" }]
  if { $out_file == "" } {
    error "GATES_OUT is not set"
  }
  if { ![info exists ::env(SPEF)] || $::env(SPEF) == "" } {
    error "SPEF is not set: gate arrivals are taken after extraction only"
  }
  set gate_count 5

  # Nominal arrivals, as in the clock tree check: the OCV derates are taken off.
  unset_timing_derate
  sta::find_timing -full_update

  proc arrival { pin } {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path == "NULL" || $path == "" } {
      error "no clock arrives at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # Arrivals are measured from the pad pin of core_clk.
  set origin ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      set origin [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if { $origin == "" } {
    error "core_clk reaches no pad cell"
  }

  set gates {}
  foreach inst [$block getInsts] {
    if { [string match *u_gate_* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      lappend gates [$inst getName]
    }
  }
  if { [llength $gates] != $gate_count } {
    error "found [llength $gates] regional gates, not $gate_count"
  }

  set view [open $out_file w]
  set delays {}
  foreach gate [lsort $gates] {
    set pin [get_pins $gate/CLK]
    if { [llength [get_property $pin clocks]] != 1 || [get_name [get_property $pin clocks]] != "CORE_CLK" } {
      error "$gate/CLK is not clocked by CORE_CLK alone"
    }
    set delay [expr { [arrival $pin] - $origin }]
    lappend delays $delay
    puts $view [format "%-6s %-40s %8.3f" $corner $gate $delay]
  }
  set spread [expr { [tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays] }]
  puts $view [format "%-6s %-40s %8.3f" $corner spread $spread]
  close $view
  puts "wrote $out_file"
} on error message {
  puts "FAIL gate_arrivals: $message"
  exit 1
}
