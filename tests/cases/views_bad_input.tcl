# ------------------------------------------------------------------------------
# views_bad_input.tcl  Bad placed DEFs for the view cases
# ------------------------------------------------------------------------------

# Usage: tclsh views_bad_input.tcl bond|chain PLACED.def BAD.def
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
  default {
    error "unknown fault $fault (bond or chain)"
  }
}

set output [open $bad_file w]
puts -nonewline $output $text
close $output
