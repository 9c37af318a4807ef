# ------------------------------------------------------------------------------
# clock_case_bad.sdc  Clocks of the bad case, with an exception on one enable
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_case.sdc]

set_multicycle_path 2 -setup -to [get_pins {u_core.u_clocks.u_gate_port_b.u_cell/GATE}]
