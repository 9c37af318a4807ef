// -----------------------------------------------------------------------------
// scan_case_bad.v  Four short scan chains, one hop skipping a flop
// -----------------------------------------------------------------------------

module redbox (core_clk, rst_n, test_mode, scan_en, mii_a_rx_clk, scan_in, scan_out);

    input        core_clk;
    input        rst_n;
    input        test_mode;
    input        scan_en;
    input        mii_a_rx_clk;
    input  [3:0] scan_in;
    output [3:0] scan_out;

    wire clk_core;
    wire reset_n;
    wire test_core;
    wire enable_core;
    wire rx_clk_core;
    wire gclk;
    wire clk_rx;
    wire tie_low;
    wire tie_high;
    wire lockup_q;
    wire hold_q;
    wire scan_in_0;
    wire scan_out_0;
    wire q0_0;
    wire d0_0;
    wire q0_1;
    wire d0_1;
    wire q0_2;
    wire d0_2;
    wire q0_3;
    wire d0_3;
    wire q0_4;
    wire d0_4;
    wire scan_in_1;
    wire scan_out_1;
    wire q1_0;
    wire d1_0;
    wire q1_1;
    wire d1_1;
    wire q1_2;
    wire d1_2;
    wire q1_3;
    wire d1_3;
    wire scan_in_2;
    wire scan_out_2;
    wire q2_0;
    wire d2_0;
    wire q2_1;
    wire d2_1;
    wire q2_2;
    wire d2_2;
    wire q2_3;
    wire d2_3;
    wire scan_in_3;
    wire scan_out_3;
    wire q3_0;
    wire d3_0;
    wire q3_1;
    wire d3_1;
    wire q3_2;
    wire d3_2;

    // Pads
    sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(clk_core));
    sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(reset_n));
    sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_core));
    sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(enable_core));
    sg13g2_IOPadIn pad_mii_a_rx_clk (.pad(mii_a_rx_clk), .p2c(rx_clk_core));
    sg13g2_IOPadIn pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_0));
    sg13g2_IOPadOut16mA pad_scan_out0 (.c2p(scan_out_0), .pad(scan_out[0]));
    sg13g2_IOPadIn pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_1));
    sg13g2_IOPadOut16mA pad_scan_out1 (.c2p(scan_out_1), .pad(scan_out[1]));
    sg13g2_IOPadIn pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_2));
    sg13g2_IOPadOut16mA pad_scan_out2 (.c2p(scan_out_2), .pad(scan_out[2]));
    sg13g2_IOPadIn pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_3));
    sg13g2_IOPadOut16mA pad_scan_out3 (.c2p(scan_out_3), .pad(scan_out[3]));
    sg13g2_tielo \u_core.tie_low  (.L_LO(tie_low));
    sg13g2_tiehi \u_core.tie_high  (.L_HI(tie_high));

    // Clocks
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_port_a.u_cell  (.CLK(clk_core), .GATE(tie_low), .SCE(enable_core), .GCLK(gclk));
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_rx_a.u_cell  (.A0(rx_clk_core), .A1(clk_core), .S(test_core), .X(clk_rx));

    // Chains
    sg13g2_inv_1 \u_core.u_chain0.flop_0_inv  (.A(q0_0), .Y(d0_0));
    sg13g2_sdfrbpq_1 \u_core.u_chain0.flop_0_reg  (.CLK(gclk), .D(d0_0), .RESET_B(reset_n), .SCD(scan_in_0), .SCE(enable_core), .Q(q0_0));
    sg13g2_inv_1 \u_core.u_chain0.flop_1_inv  (.A(q0_1), .Y(d0_1));
    sg13g2_sdfrbpq_1 \u_core.u_chain0.flop_1_reg  (.CLK(gclk), .D(d0_1), .RESET_B(reset_n), .SCD(q0_0), .SCE(enable_core), .Q(q0_1));
    sg13g2_inv_1 \u_core.u_chain0.flop_2_inv  (.A(q0_2), .Y(d0_2));
    sg13g2_sdfrbpq_1 \u_core.u_chain0.flop_2_reg  (.CLK(gclk), .D(d0_2), .RESET_B(reset_n), .SCD(q0_1), .SCE(enable_core), .Q(q0_2));
    sg13g2_inv_1 \u_core.u_chain0.flop_3_inv  (.A(q0_3), .Y(d0_3));
    sg13g2_sdfrbpq_1 \u_core.u_chain0.flop_3_reg  (.CLK(gclk), .D(d0_3), .RESET_B(reset_n), .SCD(q0_2), .SCE(enable_core), .Q(q0_3));
    sg13g2_inv_1 \u_core.u_chain0.flop_4_inv  (.A(q0_4), .Y(d0_4));
    sg13g2_sdfrbpq_1 \u_core.u_chain0.flop_4_reg  (.CLK(gclk), .D(d0_4), .RESET_B(reset_n), .SCD(q0_3), .SCE(enable_core), .Q(q0_4));
    sg13g2_buf_2 \u_core.u_chain0.out_buffer  (.A(q0_4), .X(scan_out_0));

    sg13g2_inv_1 \u_core.u_chain1.flop_0_inv  (.A(q1_0), .Y(d1_0));
    sg13g2_sdfrbpq_1 \u_core.u_chain1.flop_0_reg  (.CLK(gclk), .D(d1_0), .RESET_B(reset_n), .SCD(scan_in_1), .SCE(enable_core), .Q(q1_0));
    sg13g2_inv_1 \u_core.u_chain1.flop_1_inv  (.A(q1_1), .Y(d1_1));
    sg13g2_sdfrbpq_1 \u_core.u_chain1.flop_1_reg  (.CLK(gclk), .D(d1_1), .RESET_B(reset_n), .SCD(q1_0), .SCE(enable_core), .Q(q1_1));
    sg13g2_dllrq_1 \u_core.u_chain1.lockup  (.D(q1_1), .GATE_N(gclk), .RESET_B(tie_high), .Q(lockup_q));
    sg13g2_inv_1 \u_core.u_chain1.flop_2_inv  (.A(q1_2), .Y(d1_2));
    sg13g2_sdfrbpq_1 \u_core.u_chain1.flop_2_reg  (.CLK(clk_rx), .D(d1_2), .RESET_B(reset_n), .SCD(lockup_q), .SCE(enable_core), .Q(q1_2));
    sg13g2_inv_1 \u_core.u_chain1.flop_3_inv  (.A(q1_3), .Y(d1_3));
    sg13g2_sdfrbpq_1 \u_core.u_chain1.flop_3_reg  (.CLK(clk_rx), .D(d1_3), .RESET_B(reset_n), .SCD(q1_2), .SCE(enable_core), .Q(q1_3));
    sg13g2_buf_2 \u_core.u_chain1.out_buffer  (.A(q1_3), .X(scan_out_1));

    sg13g2_inv_1 \u_core.u_chain2.flop_0_inv  (.A(q2_0), .Y(d2_0));
    sg13g2_sdfrbpq_1 \u_core.u_chain2.flop_0_reg  (.CLK(clk_core), .D(d2_0), .RESET_B(reset_n), .SCD(scan_in_2), .SCE(enable_core), .Q(q2_0));
    sg13g2_inv_1 \u_core.u_chain2.flop_1_inv  (.A(q2_1), .Y(d2_1));
    sg13g2_sdfrbpq_1 \u_core.u_chain2.flop_1_reg  (.CLK(clk_core), .D(d2_1), .RESET_B(reset_n), .SCD(q2_0), .SCE(enable_core), .Q(q2_1));
    sg13g2_inv_1 \u_core.u_chain2.flop_2_inv  (.A(q2_2), .Y(d2_2));
    sg13g2_sdfrbpq_1 \u_core.u_chain2.flop_2_reg  (.CLK(clk_core), .D(d2_2), .RESET_B(reset_n), .SCD(q2_0), .SCE(enable_core), .Q(q2_2));
    sg13g2_inv_1 \u_core.u_chain2.flop_3_inv  (.A(q2_3), .Y(d2_3));
    sg13g2_sdfrbpq_1 \u_core.u_chain2.flop_3_reg  (.CLK(clk_core), .D(d2_3), .RESET_B(reset_n), .SCD(q2_2), .SCE(enable_core), .Q(q2_3));
    sg13g2_buf_2 \u_core.u_chain2.out_buffer  (.A(q2_3), .X(scan_out_2));

    sg13g2_inv_1 \u_core.u_chain3.flop_0_inv  (.A(q3_0), .Y(d3_0));
    sg13g2_sdfrbpq_1 \u_core.u_chain3.flop_0_reg  (.CLK(gclk), .D(d3_0), .RESET_B(reset_n), .SCD(scan_in_3), .SCE(enable_core), .Q(q3_0));
    sg13g2_buf_1 hold1 (.A(q3_0), .X(hold_q));
    sg13g2_inv_1 \u_core.u_chain3.flop_1_inv  (.A(q3_1), .Y(d3_1));
    sg13g2_sdfrbpq_1 \u_core.u_chain3.flop_1_reg  (.CLK(gclk), .D(d3_1), .RESET_B(reset_n), .SCD(hold_q), .SCE(enable_core), .Q(q3_1));
    sg13g2_inv_1 \u_core.u_chain3.flop_2_inv  (.A(q3_2), .Y(d3_2));
    sg13g2_sdfrbpq_1 \u_core.u_chain3.flop_2_reg  (.CLK(gclk), .D(d3_2), .RESET_B(reset_n), .SCD(q3_1), .SCE(enable_core), .Q(q3_2));
    sg13g2_buf_2 \u_core.u_chain3.out_buffer  (.A(q3_2), .X(scan_out_3));

endmodule
