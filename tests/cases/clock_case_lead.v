// -----------------------------------------------------------------------------
// clock_case_lead.v  Clock case whose SRAM barely leads its read flops
// -----------------------------------------------------------------------------

module redbox (core_clk, mii_a_rx_clk, mii_a_tx_clk, mii_b_rx_clk, mii_b_tx_clk, rmii_c_ref_clk, rst_n, test_mode);

    input core_clk;
    input mii_a_rx_clk;
    input mii_a_tx_clk;
    input mii_b_rx_clk;
    input mii_b_tx_clk;
    input rmii_c_ref_clk;
    input rst_n;
    input test_mode;

    wire core_clk_core;
    wire mii_a_rx_clk_core;
    wire mii_a_tx_clk_core;
    wire mii_b_rx_clk_core;
    wire mii_b_tx_clk_core;
    wire rmii_c_ref_clk_core;
    wire reset_n;
    wire test_core;
    wire tie_low;
    wire tie_high;
    wire clk_trunk;
    wire clk_free;
    wire clk_config_in;
    wire clk_sram;
    wire clk_read_0;
    wire clk_read;
    wire clk_ref_delayed;
    wire clk_free_leaf;
    wire en_port_a;
    wire en_port_a_n;
    wire gclk_port_a;
    wire clk_port_a_branch;
    wire clk_port_a;
    wire data_port_a;
    wire en_port_b;
    wire en_port_b_n;
    wire gclk_port_b;
    wire clk_port_b_branch;
    wire clk_port_b;
    wire data_port_b;
    wire en_port_c;
    wire en_port_c_n;
    wire gclk_port_c;
    wire clk_port_c_branch;
    wire clk_port_c;
    wire data_port_c;
    wire en_engine;
    wire en_engine_n;
    wire gclk_engine;
    wire clk_engine;
    wire data_engine;
    wire en_config;
    wire en_config_n;
    wire gclk_config;
    wire clk_config_branch;
    wire clk_config;
    wire data_config;
    wire clk_rx_a_mux;
    wire clk_rx_a;
    wire q_rx_a_0;
    wire q_rx_a_0_n;
    wire q_rx_a_1;
    wire clk_tx_a_mux;
    wire clk_tx_a;
    wire q_tx_a_0;
    wire q_tx_a_0_n;
    wire q_tx_a_1;
    wire clk_rx_b_mux;
    wire clk_rx_b;
    wire q_rx_b_0;
    wire q_rx_b_0_n;
    wire q_rx_b_1;
    wire clk_tx_b_mux;
    wire clk_tx_b;
    wire q_tx_b_0;
    wire q_tx_b_0_n;
    wire q_tx_b_1;
    wire clk_ref_c_mux;
    wire clk_ref_c;
    wire q_ref_c_0;
    wire q_ref_c_0_n;
    wire q_ref_c_1;
    wire [31:0] sram_data;
    wire read_0;
    wire read_1;
    wire free_0;
    wire free_0_n;

    // Pads
    sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
    sg13g2_IOPadIn pad_mii_a_rx_clk (.pad(mii_a_rx_clk), .p2c(mii_a_rx_clk_core));
    sg13g2_IOPadIn pad_mii_a_tx_clk (.pad(mii_a_tx_clk), .p2c(mii_a_tx_clk_core));
    sg13g2_IOPadIn pad_mii_b_rx_clk (.pad(mii_b_rx_clk), .p2c(mii_b_rx_clk_core));
    sg13g2_IOPadIn pad_mii_b_tx_clk (.pad(mii_b_tx_clk), .p2c(mii_b_tx_clk_core));
    sg13g2_IOPadIn pad_rmii_c_ref_clk (.pad(rmii_c_ref_clk), .p2c(rmii_c_ref_clk_core));
    sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(reset_n));
    sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_core));
    sg13g2_tielo \u_core.tie_low  (.L_LO(tie_low));
    sg13g2_tiehi \u_core.tie_high  (.L_HI(tie_high));

    // Trunk
    sg13g2_buf_8 \u_core.u_clocks.trunk_0  (.A(core_clk_core), .X(clk_trunk));
    sg13g2_buf_8 \u_core.u_clocks.trunk_1  (.A(clk_trunk), .X(clk_free));

    // Regional gates and leaves
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_port_a.u_cell  (.CLK(clk_free), .GATE(en_port_a), .SCE(tie_low), .GCLK(gclk_port_a));
    sg13g2_buf_4 \u_core.u_clocks.leaf_port_a  (.A(gclk_port_a), .X(clk_port_a_branch));
    sg13g2_buf_2 \u_core.u_clocks.branch_port_a  (.A(clk_port_a_branch), .X(clk_port_a));
    sg13g2_dfrbpq_1 \u_core.u_port_a.busy_reg  (.CLK(clk_port_a), .D(en_port_a_n), .RESET_B(reset_n), .Q(en_port_a));
    sg13g2_inv_1 \u_core.u_port_a.busy_inv  (.A(en_port_a), .Y(en_port_a_n));
    sg13g2_dfrbpq_1 \u_core.u_port_a.data_reg  (.CLK(clk_port_a), .D(en_port_a), .RESET_B(reset_n), .Q(data_port_a));
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_port_b.u_cell  (.CLK(clk_free), .GATE(en_port_b), .SCE(tie_low), .GCLK(gclk_port_b));
    sg13g2_buf_4 \u_core.u_clocks.leaf_port_b  (.A(gclk_port_b), .X(clk_port_b_branch));
    sg13g2_buf_2 \u_core.u_clocks.branch_port_b  (.A(clk_port_b_branch), .X(clk_port_b));
    sg13g2_dfrbpq_1 \u_core.u_port_b.busy_reg  (.CLK(clk_port_b), .D(en_port_b_n), .RESET_B(reset_n), .Q(en_port_b));
    sg13g2_inv_1 \u_core.u_port_b.busy_inv  (.A(en_port_b), .Y(en_port_b_n));
    sg13g2_dfrbpq_1 \u_core.u_port_b.data_reg  (.CLK(clk_port_b), .D(en_port_b), .RESET_B(reset_n), .Q(data_port_b));
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_port_c.u_cell  (.CLK(clk_free), .GATE(en_port_c), .SCE(tie_low), .GCLK(gclk_port_c));
    sg13g2_buf_4 \u_core.u_clocks.leaf_port_c  (.A(gclk_port_c), .X(clk_port_c_branch));
    sg13g2_buf_2 \u_core.u_clocks.branch_port_c  (.A(clk_port_c_branch), .X(clk_port_c));
    sg13g2_dfrbpq_1 \u_core.u_port_c.busy_reg  (.CLK(clk_port_c), .D(en_port_c_n), .RESET_B(reset_n), .Q(en_port_c));
    sg13g2_inv_1 \u_core.u_port_c.busy_inv  (.A(en_port_c), .Y(en_port_c_n));
    sg13g2_dfrbpq_1 \u_core.u_port_c.data_reg  (.CLK(clk_port_c), .D(en_port_c), .RESET_B(reset_n), .Q(data_port_c));
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_engine.u_cell  (.CLK(clk_free), .GATE(en_engine), .SCE(tie_low), .GCLK(gclk_engine));
    sg13g2_buf_4 \u_core.u_clocks.leaf_engine  (.A(gclk_engine), .X(clk_engine));
    sg13g2_dfrbpq_1 \u_core.u_engine.busy_reg  (.CLK(clk_engine), .D(en_engine_n), .RESET_B(reset_n), .Q(en_engine));
    sg13g2_inv_1 \u_core.u_engine.busy_inv  (.A(en_engine), .Y(en_engine_n));
    sg13g2_dfrbpq_1 \u_core.u_engine.data_reg  (.CLK(clk_engine), .D(en_engine), .RESET_B(reset_n), .Q(data_engine));
    sg13g2_slgcp_1 \u_core.u_clocks.u_gate_config.u_cell  (.CLK(clk_free), .GATE(en_config), .SCE(tie_low), .GCLK(gclk_config));
    sg13g2_buf_4 \u_core.u_clocks.leaf_config  (.A(gclk_config), .X(clk_config_branch));
    sg13g2_buf_2 \u_core.u_clocks.branch_config  (.A(clk_config_branch), .X(clk_config));
    sg13g2_dfrbpq_1 \u_core.u_config.busy_reg  (.CLK(clk_config), .D(en_config_n), .RESET_B(reset_n), .Q(en_config));
    sg13g2_inv_1 \u_core.u_config.busy_inv  (.A(en_config), .Y(en_config_n));
    sg13g2_dfrbpq_1 \u_core.u_config.data_reg  (.CLK(clk_config), .D(en_config), .RESET_B(reset_n), .Q(data_config));

    // Ungated flops
    sg13g2_dlygate4sd3_1 \u_core.u_clocks.free_delay  (.A(clk_free), .X(clk_free_leaf));
    sg13g2_dfrbpq_1 \u_core.u_clocks.u_rst_core.stage1_reg  (.CLK(clk_free_leaf), .D(free_0_n), .RESET_B(reset_n), .Q(free_0));
    sg13g2_inv_1 \u_core.u_clocks.u_rst_core.stage1_inv  (.A(free_0), .Y(free_0_n));

    // SRAM and its read data flops
    sg13g2_buf_16 \u_core.state.clock_buffer  (.A(gclk_engine), .X(clk_sram));
    RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.state.u_macro  (.A_CLK(clk_sram), .A_MEN(en_engine), .A_WEN(tie_low), .A_REN(en_engine),
        .A_DLY(tie_high), .A_DOUT(sram_data));
    sg13g2_buf_1 \u_core.state.read_clock_0  (.A(clk_engine), .X(clk_read_0));
    sg13g2_buf_1 \u_core.state.read_clock_1  (.A(clk_read_0), .X(clk_read));
    sg13g2_dfrbpq_1 \u_core.state.read_data[0]$_DFFE_PN0P_  (.CLK(clk_engine), .D(sram_data[0]), .RESET_B(reset_n), .Q(read_0));
    sg13g2_dfrbpq_1 \u_core.state.read_data[1]$_DFFE_PN0P_  (.CLK(clk_engine), .D(sram_data[1]), .RESET_B(reset_n), .Q(read_1));

    // Port clocks
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_rx_a.u_cell  (.A0(mii_a_rx_clk_core), .A1(core_clk_core), .S(test_core), .X(clk_rx_a_mux));
    sg13g2_buf_4 \u_core.u_clocks.leaf_rx_a  (.A(clk_rx_a_mux), .X(clk_rx_a));
    sg13g2_dfrbpq_1 \u_core.u_rx_a.count_0_reg  (.CLK(clk_rx_a), .D(q_rx_a_0_n), .RESET_B(reset_n), .Q(q_rx_a_0));
    sg13g2_inv_1 \u_core.u_rx_a.count_0_inv  (.A(q_rx_a_0), .Y(q_rx_a_0_n));
    sg13g2_dfrbpq_1 \u_core.u_rx_a.count_1_reg  (.CLK(clk_rx_a), .D(q_rx_a_0), .RESET_B(reset_n), .Q(q_rx_a_1));
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_tx_a.u_cell  (.A0(mii_a_tx_clk_core), .A1(core_clk_core), .S(test_core), .X(clk_tx_a_mux));
    sg13g2_buf_4 \u_core.u_clocks.leaf_tx_a  (.A(clk_tx_a_mux), .X(clk_tx_a));
    sg13g2_dfrbpq_1 \u_core.u_tx_a.count_0_reg  (.CLK(clk_tx_a), .D(q_tx_a_0_n), .RESET_B(reset_n), .Q(q_tx_a_0));
    sg13g2_inv_1 \u_core.u_tx_a.count_0_inv  (.A(q_tx_a_0), .Y(q_tx_a_0_n));
    sg13g2_dfrbpq_1 \u_core.u_tx_a.count_1_reg  (.CLK(clk_tx_a), .D(q_tx_a_0), .RESET_B(reset_n), .Q(q_tx_a_1));
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_rx_b.u_cell  (.A0(mii_b_rx_clk_core), .A1(core_clk_core), .S(test_core), .X(clk_rx_b_mux));
    sg13g2_buf_4 \u_core.u_clocks.leaf_rx_b  (.A(clk_rx_b_mux), .X(clk_rx_b));
    sg13g2_dfrbpq_1 \u_core.u_rx_b.count_0_reg  (.CLK(clk_rx_b), .D(q_rx_b_0_n), .RESET_B(reset_n), .Q(q_rx_b_0));
    sg13g2_inv_1 \u_core.u_rx_b.count_0_inv  (.A(q_rx_b_0), .Y(q_rx_b_0_n));
    sg13g2_dfrbpq_1 \u_core.u_rx_b.count_1_reg  (.CLK(clk_rx_b), .D(q_rx_b_0), .RESET_B(reset_n), .Q(q_rx_b_1));
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_tx_b.u_cell  (.A0(mii_b_tx_clk_core), .A1(core_clk_core), .S(test_core), .X(clk_tx_b_mux));
    sg13g2_buf_4 \u_core.u_clocks.leaf_tx_b  (.A(clk_tx_b_mux), .X(clk_tx_b));
    sg13g2_dfrbpq_1 \u_core.u_tx_b.count_0_reg  (.CLK(clk_tx_b), .D(q_tx_b_0_n), .RESET_B(reset_n), .Q(q_tx_b_0));
    sg13g2_inv_1 \u_core.u_tx_b.count_0_inv  (.A(q_tx_b_0), .Y(q_tx_b_0_n));
    sg13g2_dfrbpq_1 \u_core.u_tx_b.count_1_reg  (.CLK(clk_tx_b), .D(q_tx_b_0), .RESET_B(reset_n), .Q(q_tx_b_1));
    sg13g2_mux2_1 \u_core.u_clocks.u_mux_ref_c.u_cell  (.A0(rmii_c_ref_clk_core), .A1(core_clk_core), .S(test_core), .X(clk_ref_c_mux));
    sg13g2_dlygate4sd3_1 \u_core.u_clocks.delay_ref_c  (.A(clk_ref_c_mux), .X(clk_ref_delayed));
    sg13g2_buf_4 \u_core.u_clocks.leaf_ref_c  (.A(clk_ref_delayed), .X(clk_ref_c));
    sg13g2_dfrbpq_1 \u_core.u_ref_c.count_0_reg  (.CLK(clk_ref_c), .D(q_ref_c_0_n), .RESET_B(reset_n), .Q(q_ref_c_0));
    sg13g2_inv_1 \u_core.u_ref_c.count_0_inv  (.A(q_ref_c_0), .Y(q_ref_c_0_n));
    sg13g2_dfrbpq_1 \u_core.u_ref_c.count_1_reg  (.CLK(clk_ref_c), .D(q_ref_c_0), .RESET_B(reset_n), .Q(q_ref_c_1));

endmodule
