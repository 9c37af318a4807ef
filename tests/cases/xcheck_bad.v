// -----------------------------------------------------------------------------
// xcheck_bad.v  Chip netlist whose port A transmit enable is never reset
// -----------------------------------------------------------------------------

module redbox (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out,

    input  wire       mii_a_rx_clk,
    input  wire [3:0] mii_a_rxd,
    input  wire       mii_a_rx_dv,
    input  wire       mii_a_rx_er,
    input  wire       mii_a_tx_clk,
    output wire [3:0] mii_a_txd,
    output wire       mii_a_tx_en,
    output wire       mii_a_tx_er,

    input  wire       mii_b_rx_clk,
    input  wire [3:0] mii_b_rxd,
    input  wire       mii_b_rx_dv,
    input  wire       mii_b_rx_er,
    input  wire       mii_b_tx_clk,
    output wire [3:0] mii_b_txd,
    output wire       mii_b_tx_en,
    output wire       mii_b_tx_er,

    input  wire       rmii_c_ref_clk,
    input  wire       rmii_c_crs_dv,
    input  wire [1:0] rmii_c_rxd,
    input  wire       rmii_c_rx_er,
    output wire       rmii_c_tx_en,
    output wire [1:0] rmii_c_txd
);

    wire tie_low;
    wire tie_high;

    sg13g2_tielo u_tie_low (.L_LO(tie_low));
    sg13g2_tiehi u_tie_high (.L_HI(tie_high));

    // Held only by its own output, since its reset is tied off
    sg13g2_dfrbpq_1 u_tx_en_a (.CLK(mii_a_tx_clk), .D(mii_a_tx_en), .RESET_B(tie_high), .Q(mii_a_tx_en));

    sg13g2_dfrbpq_1 u_tx_er_a (.CLK(mii_a_tx_clk), .D(tie_low), .RESET_B(rst_n), .Q(mii_a_tx_er));
    sg13g2_dfrbpq_1 u_tx_en_b (.CLK(mii_b_tx_clk), .D(tie_low), .RESET_B(rst_n), .Q(mii_b_tx_en));
    sg13g2_dfrbpq_1 u_tx_er_b (.CLK(mii_b_tx_clk), .D(tie_low), .RESET_B(rst_n), .Q(mii_b_tx_er));
    sg13g2_dfrbpq_1 u_tx_en_c (.CLK(rmii_c_ref_clk), .D(tie_low), .RESET_B(rst_n), .Q(rmii_c_tx_en));

    assign scan_out   = {4{tie_low}};
    assign mii_a_txd  = {4{tie_low}};
    assign mii_b_txd  = {4{tie_low}};
    assign rmii_c_txd = {2{tie_low}};

endmodule
