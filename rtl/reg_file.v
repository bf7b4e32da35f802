// Register file
module reg_file (
    input  wire        clk,
    input  wire        rst_n,

    // Register port
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // Configuration to the core
    output reg  [11:0] check_value,
    output wire        check_written,

    // Status from the core
    input  wire        core_loaded,
    input  wire        transfer_busy,
    input  wire [31:0] snapshot_block_count,
    input  wire [31:0] snapshot_work_cycles,
    input  wire [31:0] snapshot_held_cycles,
    input  wire [7:0]  snapshot_frame_count
);

    localparam [7:0]  ADDRESS_ID = 8'h00;
    localparam [7:0]  ADDRESS_CHECK = 8'h01;
    localparam [7:0]  ADDRESS_STATUS = 8'h02;
    localparam [7:0]  ADDRESS_BLOCK_COUNT = 8'h03;
    localparam [7:0]  ADDRESS_WORK_CYCLES = 8'h04;
    localparam [7:0]  ADDRESS_HELD_CYCLES = 8'h05;
    localparam [31:0] BLOCK_ID = 32'h46524331;
    localparam [11:0] CHECK_RESET = 12'h221;

    reg         request_q;
    reg         write_q;
    reg  [7:0]  address_q;
    reg  [11:0] write_data_q;
    reg  [31:0] read_value;
    wire        access;

    // Port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_q <= 1'b0;
        else
            request_q <= reg_req;
    end

    always @(posedge clk) begin
        write_q <= reg_write;
        address_q <= reg_addr;
        write_data_q <= reg_wdata[11:0];
    end

    // Serve a request at the edge that raises the acknowledge
    assign access = request_q & ~reg_ack;
    assign check_written = access & write_q & (address_q == ADDRESS_CHECK);

    // Read multiplexer
    always @(*) begin
        case (address_q)
            ADDRESS_ID:          read_value = BLOCK_ID;
            ADDRESS_CHECK:       read_value = {20'd0, check_value};
            ADDRESS_STATUS:      read_value = {16'd0, snapshot_frame_count, 6'd0, transfer_busy, core_loaded};
            ADDRESS_BLOCK_COUNT: read_value = snapshot_block_count;
            ADDRESS_WORK_CYCLES: read_value = snapshot_work_cycles;
            ADDRESS_HELD_CYCLES: read_value = snapshot_held_cycles;
            default:             read_value = 32'd0;
        endcase
    end

    // Acknowledge, read data and CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            check_value <= CHECK_RESET;
        end else begin
            reg_ack <= request_q;
            if (!request_q)
                reg_rdata <= 32'd0;
            else if (access & ~write_q)
                reg_rdata <= read_value;
            if (check_written)
                check_value <= write_data_q;
        end
    end

endmodule
