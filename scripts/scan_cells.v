// -----------------------------------------------------------------------------
// scan_cells.v  Pad, bond pad and clock gate models for scan shift
// -----------------------------------------------------------------------------

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);

    assign pad = c2p;

endmodule

module bondpad_70x70 (
    input wire pad
);

endmodule

// Enable latch open while the clock is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
