# ------------------------------------------------------------------------------
# views_bad_input.tcl  Bad placed DEFs for the view cases
# ------------------------------------------------------------------------------

# Usage: tclsh views_bad_input.tcl bond|chain|supply PLACED.def BAD.def
lassign $argv fault good_file bad_file

set input [open $good_file]
set text [read $input]
close $input

switch -- $fault {
  bond {
    # The bond pad of scan_in2 and its place on the net are taken away.
    set pattern {\n\s*- IO_BOND_pad_scan_in2 bondpad_70x70 [^;]*;}
    if { [regsub $pattern $text {} text] != 1 } {
      error "the bond pad of pad_scan_in2 not found in $good_file"
    }
    if { [regsub { \( IO_BOND_pad_scan_in2 pad \)} $text {} text] != 1 } {
      error "the net of IO_BOND_pad_scan_in2 not found in $good_file"
    }
    if { ![regexp {\nCOMPONENTS (\d+) ;} $text -> count] } {
      error "no COMPONENTS in $good_file"
    }
    regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr { $count - 1 }] ;" text
  }
  chain {
    # The first lockup latch loses its data input, which cuts its chain there.
    if { [regsub { \( scan_lockup_\d+ D \)} $text {} text] != 1 } {
      error "no lockup latch data pin found in $good_file"
    }
  }
  supply {
    # IOVDD loses its first terminal, which lies on one of its bond pads.
    if { ![regexp -indices {\n\s*- IOVDD \+ NET IOVDD [^;]*;} $text statement] } {
      error "no pin IOVDD in $good_file"
    }
    lassign $statement first last
    set pin [string range $text $first $last]
    set port {\n\s*\+ PORT\s*\n\s*\+ LAYER TopMetal2 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*\n\s*\+ FIXED \( -?\d+ -?\d+ \) N}
    if { [regsub $port $pin {} pin] != 1 || ![regexp {\+ PORT} $pin] } {
      error "IOVDD in $good_file has no two terminals on bond pads"
    }
    set text [string replace $text $first $last $pin]
  }
  default {
    error "unknown fault $fault (bond, chain or supply)"
  }
}

set output [open $bad_file w]
puts -nonewline $output $text
close $output
