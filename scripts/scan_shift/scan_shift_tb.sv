// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;
    localparam HALF_PERIOD = 25.0;

    // Top ports
    reg         clk_core = 1'b0;
    reg         clk_reg = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         rst_reg_n = 1'b1;
    reg         reg_req = 1'b0;
    wire        reg_ack;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    reg         scan_en = 1'b1;
    reg         scan_mode = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    reg         fill_valid = 1'b0;
    wire        fill_ready;
    reg  [63:0] fill_data = 64'd0;
    reg  [7:0]  fill_tag = 8'd0;
    reg         tvec_valid = 1'b0;
    wire        tvec_ready;
    reg  [31:0] tvec_data = 32'd0;
    wire        fvec_valid;
    reg         fvec_ready = 1'b0;
    wire [31:0] fvec_data;
    wire        ref_req_valid;
    reg         ref_req_ready = 1'b0;
    wire [23:0] ref_req_prior_addr;
    wire [23:0] ref_req_current_addr;
    reg         ref_rsp_valid = 1'b0;
    reg  [63:0] ref_rsp_data = 64'd0;
    wire        pix_valid;
    reg         pix_ready = 1'b0;
    wire [31:0] pix_data;
    wire        pix_frame_start;
    wire        pix_line_end;

    frc_interp dut (.*);

    // Shift clocks, both domains in phase
    always #(HALF_PERIOD) begin
        clk_core = ~clk_core;
        clk_reg = ~clk_reg;
    end

    int unsigned lengths [CHAINS];
    bit          pattern [CHAINS][MAX_CYCLES];
    bit          observed [CHAINS][MAX_CYCLES];
    int unsigned seed;
    int unsigned extra;
    int unsigned cycles;
    int unsigned longest;
    int unsigned failures;

    // Advance a 32-bit xorshift state
    function automatic int unsigned next_random(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Find the shift count at which a chain's output matches its input
    function automatic int measured_length(int chain);
        for (int lag = 0; lag < cycles; lag++) begin
            bit aligned = 1'b1;
            for (int cycle = lag; cycle < cycles && aligned; cycle++)
                if (observed[chain][cycle] != pattern[chain][cycle - lag])
                    aligned = 1'b0;
            if (aligned && cycles - lag >= 32)
                return lag;
        end
        return -1;
    endfunction

    initial begin
        // Read the expected lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, lengths[chain])) begin
                $display("no +length%0d given", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("extra=%d", extra))
            extra = 64;
        cycles = 2 * longest + extra;
        if (cycles > MAX_CYCLES) begin
            $display("chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Draw one pattern for each chain
        seed = seed * 32'h9e3779b9 + 32'h6d2b79f5;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < cycles; cycle++) begin
                seed = next_random(seed);
                pattern[chain][cycle] = seed[16];
            end
        $display("shifting %0d cycles at %.0f ns, longest chain %0d", cycles, 2 * HALF_PERIOD, longest);

        // Shift, sampling and driving on the falling edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
            if (cycle % 512 == 511)
                $display("  cycle %0d", cycle + 1);
        end

        // Compare each output with its input, one chain length later
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int first_error;
            errors = 0;
            first_error = -1;
            for (int cycle = lengths[chain]; cycle < cycles; cycle++)
                if (observed[chain][cycle] != pattern[chain][cycle - lengths[chain]]) begin
                    if (first_error < 0)
                        first_error = cycle;
                    errors++;
                end
            if (errors == 0) begin
                $display("chain %0d: %0d flops, %0d bits through", chain, lengths[chain], cycles - lengths[chain]);
            end else begin
                int measured;
                measured = measured_length(chain);
                failures++;
                $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                         chain, lengths[chain], errors, cycles - lengths[chain], first_error);
                if (measured >= 0)
                    $display("chain %0d: output follows the input after %0d shifts", chain, measured);
                else
                    $display("chain %0d: output matches the input at no shift count", chain);
            end
        end

        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
