# ------------------------------------------------------------------------------
# synthesis.sdc  Reset timing for synthesis, read after func.sdc
# ------------------------------------------------------------------------------

# Every flop clear comes from a reset synchronizer whose test bypass selects
# rst_n by test_mode. Synthesis gates a register's clock only where its clear
# is timed, so both pins are timed to CORE_CLK here in place of the crossing
# bound on rst_n. In layout and sign-off func.sdc alone holds, where test_mode
# is 0 and the clears are timed from the synchronizers.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0.0 -clock CORE_CLK [get_ports {rst_n test_mode}]
