// Reset X check testbench
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 7.518;
    localparam real REG_PERIOD = 20.0;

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
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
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

    frc_interp dut (
        .clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
        .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_data(fill_data), .fill_tag(fill_tag),
        .tvec_valid(tvec_valid), .tvec_ready(tvec_ready), .tvec_data(tvec_data),
        .fvec_valid(fvec_valid), .fvec_ready(fvec_ready), .fvec_data(fvec_data),
        .ref_req_valid(ref_req_valid), .ref_req_ready(ref_req_ready),
        .ref_req_prior_addr(ref_req_prior_addr), .ref_req_current_addr(ref_req_current_addr),
        .ref_rsp_valid(ref_rsp_valid), .ref_rsp_data(ref_rsp_data),
        .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data),
        .pix_frame_start(pix_frame_start), .pix_line_end(pix_line_end)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    // Start the register clock off the core clock's phase
    initial begin
        #3.1;
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    // Control outputs, one bit each
    localparam CONTROLS = 16;
    wire [CONTROLS-1:0] controls = {fill_ready, tvec_ready, fvec_valid, ref_req_valid, pix_valid,
                                    reg_ack, pix_frame_start, pix_line_end, scan_out};

    function automatic string control_name(int index);
        case (index)
            15: return "fill_ready";
            14: return "tvec_ready";
            13: return "fvec_valid";
            12: return "ref_req_valid";
            11: return "pix_valid";
            10: return "reg_ack";
            9: return "pix_frame_start";
            8: return "pix_line_end";
            default: return $sformatf("scan_out[%0d]", index);
        endcase
    endfunction

    string       skipped;
    int unsigned cycles;
    int unsigned samples;
    int unsigned unknown;
    bit          checking;
    bit [CONTROLS-1:0] reported;

    // Sample the controls on both clocks' falling edges
    task automatic sample(string clock);
        samples++;
        for (int index = 0; index < CONTROLS; index++)
            if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                unknown++;
                if (!reported[index]) begin
                    reported[index] = 1'b1;
                    $display("%0.3f ns: %s is %b (%s edge)", $realtime, control_name(index), controls[index], clock);
                end
            end
    endtask

    always @(negedge clk_core)
        if (checking)
            sample("clk_core");

    always @(negedge clk_reg)
        if (checking)
            sample("clk_reg");

    initial begin
        if (!$value$plusargs("skip_reset=%s", skipped))
            skipped = "";
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 600;
        samples = 0;
        unknown = 0;
        checking = 1'b0;
        reported = '0;

        // Apply both resets, unless one is skipped on purpose
        if (skipped != "")
            $display("leaving the %s reset unapplied", skipped);
        #1;
        rst_core_n = skipped != "core" ? 1'b0 : 1'b1;
        rst_reg_n = skipped != "reg" ? 1'b0 : 1'b1;
        repeat (8) @(posedge clk_reg);

        // Release them apart, away from either clock edge
        #1.3 rst_reg_n = 1'b1;
        repeat (5) @(posedge clk_core);
        #2.2 rst_core_n = 1'b1;
        $display("%0.3f ns: resets released, checking %0d core cycles", $realtime, cycles);
        checking = 1'b1;

        // Hold the sinks stalled for the first half, then ready
        repeat (cycles / 2) @(posedge clk_core);
        #1 fvec_ready = 1'b1;
        ref_req_ready = 1'b1;
        pix_ready = 1'b1;
        $display("%0.3f ns: sinks ready", $realtime);
        repeat (cycles - cycles / 2) @(posedge clk_core);
        checking = 1'b0;

        $display("%0d samples, %0d unknown control bits", samples, unknown);
        if (samples == 0 || unknown != 0)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
