# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of the redbox chip
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every domain shifts from the core_clk pad, through the regional gates and
# the test clock muxes.
create_clock -name CORE_CLK -period 40.000 [get_ports core_clk]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.050 [get_clocks CORE_CLK]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the port clock muxes pass core_clk and the reset synchronizers
# are bypassed by rst_n.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the regional gates are held open and scan flops take scan data.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Every data net is held to 1.0 ns of slew at every corner, against the
# 2.5 ns of the standard cells' tables: about 12% of the CORE_CLK period and
# the SRAM views' default limit (RedBox Specification, section 11.7). The
# limit is set on the design, so that the repair and sign-off read the same
# one. The board-side pins of the output pads, which drive the listed board
# load, are not judged by it. Fanout and capacitance stay at Liberty's limits.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------------------

# Every data port is driven and strobed by the tester on the shift clock.
set tester_in [get_ports {
    scan_in[*]
    mii_a_rxd[*] mii_a_rx_dv mii_a_rx_er
    mii_b_rxd[*] mii_b_rx_dv mii_b_rx_er
    rmii_c_rxd[*] rmii_c_crs_dv rmii_c_rx_er
}]
set tester_out [get_ports {
    scan_out[*]
    mii_a_txd[*] mii_a_tx_en mii_a_tx_er
    mii_b_txd[*] mii_b_tx_en mii_b_tx_er
    rmii_c_txd[*] rmii_c_tx_en
}]

set_input_delay  -clock CORE_CLK -min  2.0 $tester_in
set_input_delay  -clock CORE_CLK -max 20.0 $tester_in
set_output_delay -clock CORE_CLK -min  0.0 $tester_out
set_output_delay -clock CORE_CLK -max 20.0 $tester_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous to the shift clock and reaches every flop through the
# synchronizer bypass. It is held to the same bound as in functional mode.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]

# Release of rst_n has no hold relation to the shift clock.
set_false_path -hold -from [get_ports rst_n]
