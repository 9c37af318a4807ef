// -----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Control outputs known after reset, from an unknown start
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real MII_HALF  = 20.0;
    localparam real REF_HALF  = 10.0;
    localparam real RESET_NS  = 400.0;
    localparam real SETTLE_NS = 1000.0;
    localparam real END_NS    = 60000.0;

    // Chip ports
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = 4'd0;
    wire  [3:0] scan_out;

    logic       mii_a_rx_clk = 1'b0;
    logic [3:0] mii_a_rxd = 4'd0;
    logic       mii_a_rx_dv = 1'b0;
    logic       mii_a_rx_er = 1'b0;
    logic       mii_a_tx_clk = 1'b0;
    wire  [3:0] mii_a_txd;
    wire        mii_a_tx_en;
    wire        mii_a_tx_er;

    logic       mii_b_rx_clk = 1'b0;
    logic [3:0] mii_b_rxd = 4'd0;
    logic       mii_b_rx_dv = 1'b0;
    logic       mii_b_rx_er = 1'b0;
    logic       mii_b_tx_clk = 1'b0;
    wire  [3:0] mii_b_txd;
    wire        mii_b_tx_en;
    wire        mii_b_tx_er;

    logic       rmii_c_ref_clk = 1'b0;
    logic       rmii_c_crs_dv = 1'b0;
    logic [1:0] rmii_c_rxd = 2'd0;
    logic       rmii_c_rx_er = 1'b0;
    wire        rmii_c_tx_en;
    wire  [1:0] rmii_c_txd;

    redbox dut (.*);

    // Clocks, each started at its own phase
    initial begin
        #1.3;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(MII_HALF) mii_a_rx_clk = ~mii_a_rx_clk;
    end

    initial begin
        #7.7;
        forever #(MII_HALF) mii_a_tx_clk = ~mii_a_tx_clk;
    end

    initial begin
        #11.9;
        forever #(MII_HALF) mii_b_rx_clk = ~mii_b_rx_clk;
    end

    initial begin
        #15.2;
        forever #(MII_HALF) mii_b_tx_clk = ~mii_b_tx_clk;
    end

    initial begin
        #5.5;
        forever #(REF_HALF) rmii_c_ref_clk = ~rmii_c_ref_clk;
    end

    // Outputs sampled mid-period of the clock that launches them
    logic checking = 1'b0;
    int   samples [5];
    int   unknown [5];
    real  first_unknown [5];

    task automatic sample(input int index, input logic value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index]++;
        end
    endtask

    always @(negedge mii_a_tx_clk) begin
        if (checking) begin
            sample(0, mii_a_tx_en);
            sample(1, mii_a_tx_er);
        end
    end

    always @(negedge mii_b_tx_clk) begin
        if (checking) begin
            sample(2, mii_b_tx_en);
            sample(3, mii_b_tx_er);
        end
    end

    always @(negedge rmii_c_ref_clk) begin
        if (checking) begin
            sample(4, rmii_c_tx_en);
        end
    end

    // Reset, then watch until the table clear has ended and the ports run
    string names [5] = '{"mii_a_tx_en", "mii_a_tx_er", "mii_b_tx_en", "mii_b_tx_er", "rmii_c_tx_en"};
    int    failed;

    initial begin
        for (int k = 0; k < 5; k++) begin
            samples[k] = 0;
            unknown[k] = 0;
        end
        #(RESET_NS);
        rst_n = 1'b1;
        #(SETTLE_NS);
        checking = 1'b1;
        #(END_NS - RESET_NS - SETTLE_NS);
        checking = 1'b0;

        failed = 0;
        for (int k = 0; k < 5; k++) begin
            if (unknown[k] > 0) begin
                $display("%s  %0d samples, %0d unknown, first at %0.1f ns", names[k], samples[k], unknown[k], first_unknown[k]);
            end else begin
                $display("%s  %0d samples, none unknown", names[k], samples[k]);
            end
            if (unknown[k] > 0 || samples[k] == 0) begin
                failed++;
            end
        end
        if (failed > 0) begin
            $display("FAIL reset_xcheck: %0d control outputs unknown or unsampled after reset", failed);
            $error("control outputs unknown after reset");
        end else begin
            $display("PASS reset_xcheck");
        end
        $finish;
    end

endmodule
