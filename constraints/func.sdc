# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints of the redbox chip
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name CORE_CLK -period  8.333 [get_ports core_clk]
create_clock -name RXCLK_A  -period 40.000 [get_ports mii_a_rx_clk]
create_clock -name TXCLK_A  -period 40.000 [get_ports mii_a_tx_clk]
create_clock -name RXCLK_B  -period 40.000 [get_ports mii_b_rx_clk]
create_clock -name TXCLK_B  -period 40.000 [get_ports mii_b_tx_clk]
create_clock -name REFCLK_C -period 20.000 [get_ports rmii_c_ref_clk]

# Uncertainty
set_clock_uncertainty -setup 0.250 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 1.200 [get_clocks {RXCLK_A TXCLK_A RXCLK_B TXCLK_B}]
set_clock_uncertainty -setup 0.600 [get_clocks REFCLK_C]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the port clock muxes pass the PHY clocks, the regional
# gates follow their enables and every reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# The test clock muxes pass the PHY clocks in this mode. Their core clock
# inputs are cut as well, since the clock network check does not follow the
# case analysis and would find two clocks on every PHY clock register.
set_disable_timing -from A1 -to X [get_cells -hierarchical {*u_mux_*.u_cell}]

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
# MII, port A
# ------------------------------------------------------------------------------

set mii_a_in  [get_ports {mii_a_rxd[*] mii_a_rx_dv mii_a_rx_er}]
set mii_a_out [get_ports {mii_a_txd[*] mii_a_tx_en mii_a_tx_er}]

set_input_delay  -clock RXCLK_A -min 10.0 $mii_a_in
set_input_delay  -clock RXCLK_A -max 30.0 $mii_a_in
set_output_delay -clock TXCLK_A -min  0.0 $mii_a_out
set_output_delay -clock TXCLK_A -max 15.0 $mii_a_out

# ------------------------------------------------------------------------------
# MII, port B
# ------------------------------------------------------------------------------

set mii_b_in  [get_ports {mii_b_rxd[*] mii_b_rx_dv mii_b_rx_er}]
set mii_b_out [get_ports {mii_b_txd[*] mii_b_tx_en mii_b_tx_er}]

set_input_delay  -clock RXCLK_B -min 10.0 $mii_b_in
set_input_delay  -clock RXCLK_B -max 30.0 $mii_b_in
set_output_delay -clock TXCLK_B -min  0.0 $mii_b_out
set_output_delay -clock TXCLK_B -max 15.0 $mii_b_out

# ------------------------------------------------------------------------------
# RMII, port C
# ------------------------------------------------------------------------------

set rmii_c_in  [get_ports {rmii_c_rxd[*] rmii_c_crs_dv rmii_c_rx_er}]
set rmii_c_out [get_ports {rmii_c_txd[*] rmii_c_tx_en}]

set_input_delay  -clock REFCLK_C -min  2.0 $rmii_c_in
set_input_delay  -clock REFCLK_C -max 14.0 $rmii_c_in
set_output_delay -clock REFCLK_C -min -2.0 $rmii_c_out
set_output_delay -clock REFCLK_C -max  8.0 $rmii_c_out

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

set crossing_bound 8.333

# Gray pointers and flags enter another clock domain only at the first stage
# of a two-flop synchronizer, so they are held to one core clock period
# instead of a phase relation that the asynchronous clocks do not have.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins -hierarchical {*u_sync*.stage1*/D}]

# The first stage may go metastable by design, so it has no hold check.
set_false_path -hold -to [get_pins -hierarchical {*u_sync*.stage1*/D}]

# A FIFO word is read in the other domain only after the write pointer behind
# it has passed a synchronizer, two reader clocks after the write at least.
set receive_words  [get_cells -hierarchical {*u_rx_fifo.storage*}]
set transmit_words [get_cells -hierarchical {*u_tx_fifo.storage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $receive_words  -to [get_clocks CORE_CLK]
set_max_delay $crossing_bound -ignore_clock_latency -from $transmit_words -to [get_clocks {TXCLK_A TXCLK_B REFCLK_C}]

# The word is stable long before and after it is read, so it has no hold check.
set_false_path -hold -from $receive_words  -to [get_clocks CORE_CLK]
set_false_path -hold -from $transmit_words -to [get_clocks {TXCLK_A TXCLK_B REFCLK_C}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous to every clock. It asserts the reset synchronizers at
# once, and their two flops retime its release.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# Release of rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# The reset synchronizers of the PHY clock domains are asserted from core clock
# flops (port resets, and the core reset for port C's clock monitor), and their
# two flops retime the release.
set reset_synchronizers [get_pins -hierarchical {
    *u_rst_rx*.stage*/RESET_B
    *u_rst_tx*.stage*/RESET_B
    *u_rst_ref*.stage*/RESET_B
    *u_monitor_reset.stage*/RESET_B
}]
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_synchronizers

# Both stages hold 0 when such a reset is released, so a late release cannot
# upset them. The release has no hold relation to the PHY clocks.
set_false_path -hold -to $reset_synchronizers

# Assertion also passes through the synchronizers' clear-to-output arcs to
# every flop of the domain. It is asynchronous by design, and the release
# leaves from the second stage on the domain's own clock.
set_max_delay $crossing_bound -ignore_clock_latency -through $reset_synchronizers

# The same assertion path has no hold relation to the PHY clocks.
set_false_path -hold -through $reset_synchronizers

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# scan_in reaches only scan data pins, which nothing samples while scan_en is
# low, so it is asynchronous in this mode. It is held to a crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]

# scan_in has no hold relation to any clock in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]

set scan_data [get_pins -quiet -hierarchical {*/SCD}]
if {[llength $scan_data]} {
    # Scan data pins are read only while scan_en is high, where the shift mode
    # times them. A chain hop here may join two asynchronous domains, so it is
    # held to a crossing bound.
    set_max_delay $crossing_bound -ignore_clock_latency -to $scan_data

    # Scan data pins are not sampled while scan_en is low, so they have no hold
    # check here. The equivalence proof with scan_en held at 0 shows that no
    # output depends on them, and the shift mode checks their hold.
    set_false_path -hold -to $scan_data
}

# Each scan_out leaves its chain through an AND gate with scan_en, so it is
# held low in this mode and has no timing.
