// SRAM 256x64 wrapper
module sram_256x64 #(
    parameter DATA_BITS = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        request,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    reg         request_q;
    reg         write_q;
    reg         read_pending;
    reg  [7:0]  address_q;
    reg  [DATA_BITS-1:0] write_data_q;
    wire [63:0] macro_write_data;
    wire        request_clock;
    wire        capture_clock;
    wire        read_q;
    wire [63:0] macro_data;

    // Request and write flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            request_q <= request;
            write_q <= write;
            read_pending <= read_q;
        end
    end

    assign read_q = request_q & ~write_q;

    // Address and write data
    clock_gate u_request_gate (
        .clk(clk),
        .enable(request),
        .test_enable(scan_en),
        .gated_clock(request_clock)
    );

    always @(posedge request_clock) begin
        address_q <= address;
        write_data_q <= write_data[DATA_BITS-1:0];
    end

    // Tie the unused data bits
    generate
        if (DATA_BITS < 64) begin : g_unused
            assign macro_write_data = {{(64 - DATA_BITS){1'b0}}, write_data_q};
        end else begin : g_full
            assign macro_write_data = write_data_q;
        end
    endgenerate

    // Macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(request_q),
        .A_WEN(write_q),
        .A_REN(read_q),
        .A_ADDR(address_q),
        .A_DIN(macro_write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Read capture
    clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gated_clock(capture_clock)
    );

    always @(posedge capture_clock) begin
        read_data <= macro_data;
    end

endmodule
