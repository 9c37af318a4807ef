#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eqcheck.tcl  Equivalence job of a redbox netlist against the RTL
# ------------------------------------------------------------------------------
#
# Run from the project root:  tclsh tools/eqcheck.tcl NETLIST OUT_DIR [STAGES_DIR [RTL_FILE ...]]
# Files named after STAGES_DIR stand in for the modules of the same name in rtl/.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tools/eqcheck.tcl NETLIST OUT_DIR \[STAGES_DIR \[RTL_FILE ...\]\]"
    exit 4
}
lassign $argv netlist out_dir stages
set own_files [lrange $argv 3 end]

set synth   [expr {[info exists env(SYNTH)]   ? $env(SYNTH)   : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# eqcheck refuses paths through links and inputs in its working folder, and
# build/ is a link, so the job runs in the real folder with its inputs below.
file delete -force $out_dir
file mkdir $out_dir/in
set work [exec realpath $out_dir]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set kit      $pdk_root/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# Scan outputs are left out of both sides, since the layout drives them from
# the chains. Boxes stay even where unread, as the netlist keeps every pad.
set command [list $synth ref --top redbox --all-boxes --remove-port scan_out \
    -o $work/in/ref.v --findings $work/in/ref.found]
foreach library $libraries {
    lappend command --lib $library
}
foreach file [lsort [glob rtl/*.v]] {
    if {[llength $own_files]} {
        lappend command -v
    }
    lappend command $file
}
lappend command {*}$own_files
exec {*}$command 2>@ stderr

# The scan output pads go too: the RTL ties them low, the layout drives them
# from the chain ends.
proc drop_scan_out_pads { file } {
    set input [open $file r]
    set text  [read $input]
    close $input
    if {[regsub -all {\n\s*sg13g2_IOPadOut16mA\s+pad_scan_out\d\s*\([^;]*\);} $text "" text] != 4} {
        puts stderr "eqcheck.tcl: four scan output pads not found in $file"
        exit 4
    }

    # The scan enable pad becomes a plain wire, so that the held scan_en
    # reaches the scan flops and clock gates through it; as a box it would
    # leave them free.
    if {![regexp {\n\s*sg13g2_IOPadIn\s+pad_scan_en\s*\(([^;]*)\);} $text pad pins]
        || ![regexp {\.p2c\(\s*([^\s)]+)\s*\)} $pins -> core_net]} {
        puts stderr "eqcheck.tcl: scan enable pad not found in $file"
        exit 4
    }
    set text [string map [list $pad "\n  assign $core_net = scan_en;"] $text]
    set output [open $file w]
    puts -nonewline $output $text
    close $output
}
drop_scan_out_pads $work/in/ref.v

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set input [open $netlist r]
set text  [read $input]
close $input

# scan_out becomes an inner net of the top, still driving its pads.
set header_end [string first ";" $text [string first "module redbox" $text]]
set header     [string range $text 0 $header_end]
regsub {,\s*scan_out\s*(?=[,)])} $header "" header
regsub {\(\s*scan_out\s*,\s*} $header "(" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {output\s+(\[3:0\]\s+)scan_out\s*;} $body {wire \1scan_out;} body]} {
    puts stderr "eqcheck.tcl: no scan_out output in $netlist"
    exit 4
}
# Bond pads are drawn shapes with no function and no Liberty cell.
regsub -all {\n\s*bondpad_70x70\s+\S+\s*\([^;]*\);} $body "" body

set output [open $work/in/net.v w]
puts -nonewline $output $header$body
close $output
drop_scan_out_pads $work/in/net.v

if {$stages ne ""} {
    file copy $stages $work/in/stages
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set clocks {core_clk mii_a_rx_clk mii_a_tx_clk mii_b_rx_clk mii_b_tx_clk rmii_c_ref_clk}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: 'redbox'"
puts $job "verilog_design2_top: 'redbox'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Six asynchronous clocks: glitches and crossings are judged by the sign-off
# crossing check and the testbench, not here.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$stages ne ""} {
    puts $job {hints: ['in/stages']}
    # Hints of a gated synthesis name the keys that their job needs in their
    # head, such as clock_gates: as_enables.
    set hints_file [open $stages/hints.lec r]
    foreach line [split [read $hints_file] \n] {
        if {[regexp {^# the job needs (\w+): (\S+)} $line -> key value]} {
            puts $job "$key: $value"
        }
    }
    close $hints_file
}
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a pass. 2 is no answer, which fails as well.
cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "eqcheck.tcl: eqcheck ended with [expr {$code eq "" ? $message : "exit $code"}]"
    exit [expr {$code eq "" ? 5 : $code}]
}
