# ------------------------------------------------------------------------------
# clock_case.sdc  Clocks of the small clock cases
# ------------------------------------------------------------------------------

create_clock -name CORE_CLK -period  8.333 [get_ports core_clk]
create_clock -name RXCLK_A  -period 40.000 [get_ports mii_a_rx_clk]
create_clock -name TXCLK_A  -period 40.000 [get_ports mii_a_tx_clk]
create_clock -name RXCLK_B  -period 40.000 [get_ports mii_b_rx_clk]
create_clock -name TXCLK_B  -period 40.000 [get_ports mii_b_tx_clk]
create_clock -name REFCLK_C -period 20.000 [get_ports rmii_c_ref_clk]

set_clock_uncertainty -setup 0.250 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_disable_timing -from A1 -to X [get_cells -hierarchical {*u_mux_*.u_cell}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
