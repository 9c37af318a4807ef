# ------------------------------------------------------------------------------
# stage.tcl  DEF beside every stage database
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
