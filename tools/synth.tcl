# ------------------------------------------------------------------------------
# synth.tcl  gatesyn script for the redbox chip
# ------------------------------------------------------------------------------
#
# Run from the project root:  gatesyn tools/synth.tcl [OUT_DIR] [RTL_FILE ...]
# Files named after OUT_DIR stand in for the modules of the same name in rtl/.

set out_dir   [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth"}]
set own_files [lrange $argv 1 end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set kit      $pdk_root/ihp-sg13g2/libs.ref

# Standard cells first, since the first library sets the units. Macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires of the process instead of the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pads are placed by hand only. Unbarred, an input pad would serve as a buffer.
set_dont_use {sg13g2_IOPad*}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 4

# Registers keep their names, polarity and count, so that the register-by-register
# equivalence checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so that the flat netlist names every cell by its unit.
set_keep_hierarchy {redbox_core redbox_clocks engine ring_port port_c config_unit}

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Register banks of the three ports that load under an enable get a clock
# gate of the kit's own, with test enable, below their regional gate. The
# layout ties its test enable to scan_en. A gate drives at most four flops,
# so it needs no tree of its own, takes the place of a leaf buffer in its
# regional tree and keeps the clock slew at its flops within the limit.
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_bits 4

# Kept on load enables: SRAM read-data and address registers, so that the SRAM
# clock lead holds, and the engine and configuration unit, whose regional
# gates already hold their registers still most of the time (0.70 and 0.29 mW
# for 283 and 1,411 enable flops in release 1.0.1).
set ungated {
    u_core/*.read_data*
    u_core/u_engine/*
    u_core/u_config/*
    u_core/u_port_?/u_manager.ring_write_address*
    u_core/u_port_?/u_read_arbiter.ring_read_address*
    u_core/u_port_c/u_copy.copy_read_address*
    u_core/u_port_c/u_copy.link_out_write_address*
    u_core/u_port_c/u_link_in.link_in_read_address*
    u_core/u_port_c/u_link_in.link_in_write_address*
    u_core/u_port_c/u_reader.link_out_read_address*
}
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_bits -max_bits $clock_gate_bits -except $ungated

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set rtl_files [lsort [glob rtl/*.v]]
if {[llength $own_files]} {
    set rtl_args {}
    foreach file $rtl_files {
        lappend rtl_args -library_file $file
    }
    read_rtl -top redbox {*}$rtl_args {*}$own_files
} else {
    read_rtl -top redbox {*}$rtl_files
}

# Every pad stays, also one whose core side is unread until scan is stitched.
set_dont_touch [get_cells pad_*]

read_sdc constraints/func.sdc
read_sdc constraints/synthesis.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/redbox.v

# The equivalence proof needs the hints on gated registers beside the stages.
write_hints $out_dir/hints

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                  > $out_dir/results.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/checks.txt
report_check_types -violators   > $out_dir/electrical.txt
report_cell_usage -flat         > $out_dir/cell_usage.txt

# Cells by unit
set units {
    u_core.u_engine
    u_core.u_port_a
    u_core.u_port_b
    u_core.u_port_c
    u_core.u_config
    u_core.u_clocks
    other
}
foreach unit $units {
    foreach figure {cells registers buffers area} {
        set count($unit,$figure) 0
    }
}
set pads   0
set macros 0
foreach cell [get_cells -hierarchical *] {
    set name      [string map {/ .} [get_full_name $cell]]
    set reference [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $reference]} {
        incr pads
        continue
    }
    if {[string match RM_IHPSG13_* $reference]} {
        incr macros
        continue
    }
    set unit other
    foreach candidate [lrange $units 0 end-1] {
        if {[string match $candidate.* $name]} {
            set unit $candidate
            break
        }
    }
    incr count($unit,cells)
    if {[regexp {^sg13g2_(s?dfr|sdfb|dfb|dll|dlh)} $reference]} {
        incr count($unit,registers)
    } elseif {[regexp {^sg13g2_(buf|inv|tie|dly)} $reference]} {
        incr count($unit,buffers)
    }
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}

set line   "%-18s %8s %10s %14s %12s"
set report [open $out_dir/cells.txt w]
puts $report [format $line unit cells registers buffers_ties area_um2]
foreach figure {cells registers buffers area} {
    set total($figure) 0
}
foreach unit $units {
    puts $report [format $line $unit $count($unit,cells) $count($unit,registers) \
        $count($unit,buffers) [format %.0f $count($unit,area)]]
    foreach figure {cells registers buffers area} {
        set total($figure) [expr {$total($figure) + $count($unit,$figure)}]
    }
}
puts $report [format $line total $total(cells) $total(registers) \
    $total(buffers) [format %.0f $total(area)]]
puts $report ""
puts $report "Not counted above: $pads pads and $macros SRAM macros."
close $report
