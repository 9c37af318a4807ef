# ------------------------------------------------------------------------------
# stage.tcl  Stage outputs: DEF, netlist and constraints
# ------------------------------------------------------------------------------

# Each stage ends in orfs_write_db. Wrapping it leaves a DEF and a netlist of
# the same stage, which the open tools and the equivalence proof read where
# they cannot read the database.
if { [info procs orfs_write_db_only] == "" } {
  rename orfs_write_db orfs_write_db_only

  proc orfs_write_db { output_file } {
    orfs_write_db_only $output_file
    write_def [file rootname $output_file].def
    write_verilog [file rootname $output_file].v
  }
}

# Each stage's constraints are the functional constraint file itself, not the
# flow's write_sdc copy of what it read. The copy is taken before the scan swap
# and so keeps none of the scan-data bounds, which the file adds only where
# scan flops exist. Once the clock tree is built, the clocks stay propagated.
if { [info procs orfs_write_sdc_only] == "" } {
  rename orfs_write_sdc orfs_write_sdc_only

  proc orfs_write_sdc { output_file } {
    set propagated 0
    foreach clock [all_clocks] {
      if { [get_property $clock is_propagated] } {
        set propagated 1
      }
    }
    file copy -force $::env(FUNCTIONAL_SDC_FILE) $output_file
    if { $propagated } {
      set sdc [open $output_file a]
      puts $sdc "\nset_propagated_clock \[all_clocks\]"
      close $sdc
    }
  }
}
