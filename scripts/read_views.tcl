# ------------------------------------------------------------------------------
# read_views.tcl  Each Liberty view read back by the timer
# ------------------------------------------------------------------------------

# Environment: LIBERTY_FILES, the views to read. make views reads each in a
# session of its own, since the timer compares the cells of libraries read
# together and warns where two modes differ. Each view must load without an
# error and hold the cell redbox with at least the 48 signal ports; the make
# target also fails on any warning in the session's log.

try {
  if { ![info exists ::env(LIBERTY_FILES)] || [llength $::env(LIBERTY_FILES)] == 0 } {
    error "LIBERTY_FILES is not set"
  }
  set failures {}
  foreach file $::env(LIBERTY_FILES) {
    if { ![file readable $file] } {
      lappend failures "$file cannot be read"
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if { ![regexp {\mlibrary\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name] } {
      lappend failures "$file names no library"
      continue
    }
    read_liberty $file
    if { [llength [get_lib_cells -quiet $name/redbox]] != 1 } {
      lappend failures "$file has no cell redbox"
      continue
    }
    set pins [get_lib_pins -quiet $name/redbox/*]
    puts "read $file: library $name, [llength $pins] pins"
    if { [llength $pins] < 48 } {
      lappend failures "$file: [llength $pins] pins of redbox"
    }
  }
  if { [llength $failures] > 0 } {
    error [join $failures "; "]
  }
  puts "PASS read_views: [llength $::env(LIBERTY_FILES)] views"
} on error message {
  puts "FAIL read_views: $message"
  exit 1
}
