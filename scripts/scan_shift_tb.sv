// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Random patterns shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int PERIOD  = 40;
    localparam int COMPARE = 256;

    // Chip ports
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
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

    always #(PERIOD / 2) core_clk = ~core_clk;

    // Chains
    int          chains;
    int          length [4];
    int          longest;
    logic [31:0] lfsr [4];
    logic        sent [4][$];
    int          matched [4];
    int          inverted [4];
    int          compared [4];

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > 4) begin
            $display("ERROR chain count missing or out of range");
            $finish;
        end
        longest = 0;
        for (int k = 0; k < chains; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
                $display("ERROR length of chain %0d missing", k);
                $finish;
            end
            longest = (length[k] > longest) ? length[k] : longest;
            lfsr[k] = 32'h1234_5677 + 32'(k) * 32'h0101_0101;
            matched[k] = 0;
            inverted[k] = 0;
            compared[k] = 0;
        end

        // Reset through the test mode bypass
        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);

        // After n rising edges, scan_out shows the bit sent n - length before.
        for (int cycle = 0; cycle < longest + COMPARE; cycle++) begin
            for (int k = 0; k < chains; k++) begin
                if (cycle >= length[k] && compared[k] < COMPARE) begin
                    compared[k]++;
                    if (scan_out[k] === sent[k][cycle - length[k]]) begin
                        matched[k]++;
                    end
                    if (scan_out[k] === !sent[k][cycle - length[k]]) begin
                        inverted[k]++;
                    end
                end
                scan_in[k] = lfsr[k][0];
                sent[k].push_back(lfsr[k][0]);
                lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
            end
            @(negedge core_clk);
        end

        for (int k = 0; k < chains; k++) begin
            $display("CHAIN %0d length %0d compared %0d matched %0d inverted %0d", k, length[k], compared[k], matched[k], inverted[k]);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
