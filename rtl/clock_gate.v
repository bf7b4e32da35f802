// Clock gate
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    reg enable_latch;

    // Open the latch while the clock is low
    always_latch begin
        if (!clk)
            enable_latch = enable | test_enable;
    end

    assign gated_clock = clk & enable_latch;

endmodule
