// Scan clock gate model
// Yosys read_liberty skips clock gating cells, so this one is written out.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
