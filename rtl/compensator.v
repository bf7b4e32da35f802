// Compensator
module compensator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Row hand-off
    input  wire        row_checked,
    output reg         row_released,

    // Checked-vector writes from the cross-check
    input  wire [1:0]  check_cv_request,
    input  wire [7:0]  check_cv_address,
    input  wire [63:0] check_cv_data,
    output wire [1:0]  check_cv_grant,

    // Checked-vector macros
    output wire        checked0_request,
    output wire        checked0_write,
    output wire [7:0]  checked0_address,
    output wire [63:0] checked0_write_data,
    input  wire [63:0] checked0_read_data,
    output wire        checked1_request,
    output wire        checked1_write,
    output wire [7:0]  checked1_address,
    output wire [63:0] checked1_write_data,
    input  wire [63:0] checked1_read_data,

    // Reference requests and responses
    output reg         ref_req_valid,
    input  wire        ref_req_ready,
    output reg  [23:0] ref_req_prior_addr,
    output reg  [23:0] ref_req_current_addr,
    input  wire        ref_rsp_valid,
    input  wire [63:0] ref_rsp_data,

    // Pixel pairs
    output reg         pix_valid,
    input  wire        pix_ready,
    output reg  [31:0] pix_data,
    output reg         pix_frame_start,
    output reg         pix_line_end
);

    localparam [1:0]  FETCH_EMPTY = 2'd0;
    localparam [1:0]  FETCH_WAIT = 2'd1;
    localparam [1:0]  FETCH_CAPTURE = 2'd2;
    localparam [1:0]  FETCH_READY = 2'd3;
    localparam [1:0]  SELECT_AVERAGE = 2'd0;
    localparam [1:0]  SELECT_PRIOR = 2'd1;
    localparam [1:0]  SELECT_CURRENT = 2'd2;
    localparam [6:0]  LAST_BLOCK = 7'd79;
    localparam [6:0]  LAST_ROW = 7'd89;
    localparam [3:0]  LAST_LINE = 4'd15;
    localparam [11:0] LAST_X = 12'd1278;
    localparam [10:0] LAST_Y = 11'd719;
    localparam [4:0]  QUEUE_DEPTH = 5'd16;

    integer i;

    // Vector fetch state
    reg  [1:0]  fetch_state;
    reg         fetch_delay;
    reg  [7:0]  checked_count;
    reg  [7:0]  fetch_row_count;
    reg  [6:0]  fetch_row_in_frame;
    reg  [3:0]  fetch_line;
    reg  [6:0]  fetch_block;
    reg  [11:0] next_prior_x;
    reg  [11:0] next_current_x;
    reg  [10:0] next_prior_y;
    reg  [10:0] next_current_y;
    reg  [1:0]  next_occlusion;
    reg         next_eye;
    reg         next_frame_start;
    reg         next_line_end;
    wire        fetch_eye;
    wire [7:0]  fetch_address;
    wire        fetch_request;
    wire        row_available;
    wire [63:0] fetch_data;
    wire [11:0] block_x;
    wire [10:0] line_y;
    wire [11:0] motion_x;
    wire [10:0] motion_y;

    // Pair generator state
    reg         current_valid;
    reg  [2:0]  pair_index;
    reg  [11:0] prior_x;
    reg  [11:0] current_x;
    reg  [10:0] prior_y;
    reg  [10:0] current_y;
    reg  [1:0]  occlusion;
    reg         eye;
    reg         block_frame_start;
    reg         block_line_end;
    reg  [4:0]  outstanding;
    wire        issue;
    wire        load_current;
    wire        prior_x_low;
    wire        prior_x_high;
    wire        prior_y_low;
    wire        prior_y_high;
    wire        current_x_low;
    wire        current_x_high;
    wire        current_y_low;
    wire        current_y_high;
    wire        prior_clamped;
    wire        current_clamped;
    wire [10:0] prior_x_address;
    wire [9:0]  prior_y_address;
    wire [10:0] current_x_address;
    wire [9:0]  current_y_address;
    wire [1:0]  pair_select;
    wire [47:0] request_word;

    // Request stage
    reg  [1:0]  request_count;
    reg  [47:0] request_data0;
    reg  [47:0] request_data1;
    reg  [3:0]  request_tag;
    wire        request_pop;

    // Response and pixel queue
    reg  [2:0]  drop_count;
    reg         response_valid;
    reg  [63:0] response_data;
    reg  [3:0]  tag_pipe [0:4];
    wire [543:0] queue_flat;
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [4:0]  queue_count;
    wire [3:0]  response_tag;
    wire [31:0] blended;
    wire [33:0] queue_head;
    wire        queue_pop;

    // Checked-vector macros, compensator reads first
    assign fetch_eye = fetch_row_in_frame[0];
    assign fetch_address = {fetch_row_in_frame[1], fetch_block};
    assign row_available = (checked_count != fetch_row_count);
    assign fetch_request = (fetch_state == FETCH_EMPTY) & row_available;

    assign check_cv_grant[0] = check_cv_request[0] & ~(fetch_request & ~fetch_eye);
    assign check_cv_grant[1] = check_cv_request[1] & ~(fetch_request & fetch_eye);

    assign checked0_request = (fetch_request & ~fetch_eye) | check_cv_request[0];
    assign checked0_write = ~(fetch_request & ~fetch_eye);
    assign checked0_address = (fetch_request & ~fetch_eye) ? fetch_address : check_cv_address;
    assign checked0_write_data = check_cv_data;
    assign checked1_request = (fetch_request & fetch_eye) | check_cv_request[1];
    assign checked1_write = ~(fetch_request & fetch_eye);
    assign checked1_address = (fetch_request & fetch_eye) ? fetch_address : check_cv_address;
    assign checked1_write_data = check_cv_data;

    // Checked rows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checked_count <= 8'd0;
        else if (row_checked)
            checked_count <= checked_count + 8'd1;
    end

    // Block positions of the fetched vector
    assign fetch_data = fetch_eye ? checked1_read_data : checked0_read_data;
    assign block_x = {1'b0, fetch_block, 4'd0};
    assign line_y = {1'b0, fetch_row_in_frame[6:1], fetch_line};
    assign motion_x = {{4{fetch_data[7]}}, fetch_data[7:0]};
    assign motion_y = {{7{fetch_data[11]}}, fetch_data[11:8]};

    always @(posedge clk) begin
        if (fetch_state == FETCH_CAPTURE) begin
            next_prior_x <= block_x + motion_x;
            next_current_x <= block_x - motion_x;
            next_prior_y <= line_y + motion_y;
            next_current_y <= line_y - motion_y;
            next_occlusion <= fetch_data[28:27];
            next_eye <= fetch_eye;
            next_frame_start <= (fetch_row_in_frame == 7'd0) & (fetch_line == 4'd0) & (fetch_block == 7'd0);
            next_line_end <= (fetch_block == LAST_BLOCK);
        end
    end

    // Vector fetch, one block ahead of the generator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_EMPTY;
            fetch_delay <= 1'b0;
            fetch_row_count <= 8'd0;
            fetch_row_in_frame <= 7'd0;
            fetch_line <= 4'd0;
            fetch_block <= 7'd0;
            row_released <= 1'b0;
        end else begin
            row_released <= 1'b0;
            case (fetch_state)
                FETCH_EMPTY: begin
                    fetch_delay <= 1'b0;
                    if (fetch_request) begin
                        fetch_state <= FETCH_WAIT;
                        row_released <= (fetch_line == LAST_LINE) & (fetch_block == LAST_BLOCK);
                    end
                end
                FETCH_WAIT: begin
                    fetch_delay <= 1'b1;
                    if (fetch_delay)
                        fetch_state <= FETCH_CAPTURE;
                end
                FETCH_CAPTURE: begin
                    fetch_state <= FETCH_READY;
                    if (fetch_block != LAST_BLOCK) begin
                        fetch_block <= fetch_block + 7'd1;
                    end else begin
                        fetch_block <= 7'd0;
                        if (fetch_line != LAST_LINE) begin
                            fetch_line <= fetch_line + 4'd1;
                        end else begin
                            fetch_line <= 4'd0;
                            fetch_row_count <= fetch_row_count + 8'd1;
                            fetch_row_in_frame <= (fetch_row_in_frame == LAST_ROW) ? 7'd0 : fetch_row_in_frame + 7'd1;
                        end
                    end
                end
                default: begin
                    if (load_current)
                        fetch_state <= FETCH_EMPTY;
                end
            endcase
        end
    end

    // Pair generator
    assign issue = current_valid & (outstanding != QUEUE_DEPTH) & (request_count != 2'd2);
    assign load_current = (fetch_state == FETCH_READY) & (~current_valid | (issue & (pair_index == 3'd7)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            pair_index <= 3'd0;
        end else begin
            if (load_current)
                current_valid <= 1'b1;
            else if (issue & (pair_index == 3'd7))
                current_valid <= 1'b0;
            if (issue)
                pair_index <= pair_index + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (load_current) begin
            prior_x <= next_prior_x;
            current_x <= next_current_x;
            prior_y <= next_prior_y;
            current_y <= next_current_y;
            occlusion <= next_occlusion;
            eye <= next_eye;
            block_frame_start <= next_frame_start;
            block_line_end <= next_line_end;
        end else if (issue) begin
            prior_x <= prior_x + 12'd2;
            current_x <= current_x + 12'd2;
        end
    end

    // Clamp both references to the picture
    assign prior_x_low = prior_x[11];
    assign prior_x_high = ~prior_x[11] & (prior_x > LAST_X);
    assign prior_y_low = prior_y[10];
    assign prior_y_high = ~prior_y[10] & (prior_y > LAST_Y);
    assign current_x_low = current_x[11];
    assign current_x_high = ~current_x[11] & (current_x > LAST_X);
    assign current_y_low = current_y[10];
    assign current_y_high = ~current_y[10] & (current_y > LAST_Y);
    assign prior_clamped = prior_x_low | prior_x_high | prior_y_low | prior_y_high;
    assign current_clamped = current_x_low | current_x_high | current_y_low | current_y_high;

    assign prior_x_address = prior_x_low ? 11'd0 : (prior_x_high ? LAST_X[10:0] : prior_x[10:0]);
    assign prior_y_address = prior_y_low ? 10'd0 : (prior_y_high ? LAST_Y[9:0] : prior_y[9:0]);
    assign current_x_address = current_x_low ? 11'd0 : (current_x_high ? LAST_X[10:0] : current_x[10:0]);
    assign current_y_address = current_y_low ? 10'd0 : (current_y_high ? LAST_Y[9:0] : current_y[9:0]);

    // Byte source for the pair
    assign pair_select = (occlusion == 2'd1) ? SELECT_PRIOR :
                         (occlusion == 2'd2) ? SELECT_CURRENT :
                         (prior_clamped & ~current_clamped) ? SELECT_CURRENT :
                         (current_clamped & ~prior_clamped) ? SELECT_PRIOR :
                         SELECT_AVERAGE;

    assign request_word = {pair_select,
                           block_frame_start & (pair_index == 3'd0),
                           block_line_end & (pair_index == 3'd7),
                           eye, current_y_address, current_x_address,
                           eye, prior_y_address, prior_x_address};

    // Responses in flight plus queued pairs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outstanding <= 5'd0;
        else if (issue & ~queue_pop)
            outstanding <= outstanding + 5'd1;
        else if (queue_pop & ~issue)
            outstanding <= outstanding - 5'd1;
    end

    // Request stage, two entries behind the port registers
    assign request_pop = ref_req_ready & (request_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_count <= 2'd0;
        end else begin
            case ({issue, request_pop})
                2'b10:   request_count <= request_count + 2'd1;
                2'b01:   request_count <= request_count - 2'd1;
                default: request_count <= request_count;
            endcase
        end
    end

    always @(posedge clk) begin
        if (request_pop) begin
            request_data0 <= (request_count == 2'd2) ? request_data1 : request_word;
        end else if (issue & (request_count == 2'd0)) begin
            request_data0 <= request_word;
        end
        if (issue & (request_count != 2'd0))
            request_data1 <= request_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_req_valid <= 1'b0;
            ref_req_prior_addr <= 24'd0;
            ref_req_current_addr <= 24'd0;
            request_tag <= 4'd0;
        end else begin
            if (ref_req_ready)
                ref_req_valid <= (request_count != 2'd0);
            if (request_pop) begin
                ref_req_prior_addr <= {2'b00, request_data0[21:0]};
                ref_req_current_addr <= {2'b00, request_data0[43:22]};
                request_tag <= request_data0[47:44];
            end
        end
    end

    // Tags follow the accepted request, whose response is sampled four edges later
    always @(posedge clk) begin
        tag_pipe[0] <= request_tag;
        for (i = 1; i < 5; i = i + 1)
            tag_pipe[i] <= tag_pipe[i - 1];
    end

    assign response_tag = tag_pipe[4];

    // Drop responses sampled in the first four edges after reset because
    // they answer requests from before the reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_count <= 3'd0;
        else if (drop_count != 3'd4)
            drop_count <= drop_count + 3'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= ref_rsp_valid & (drop_count == 3'd4);
    end

    always @(posedge clk) begin
        response_data <= ref_rsp_data;
    end

    // Blend
    genvar byte_index;
    genvar entry_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_blend
            wire [7:0] prior_byte;
            wire [7:0] current_byte;
            wire [7:0] byte_average;

            assign prior_byte = response_data[8 * byte_index +: 8];
            assign current_byte = response_data[32 + 8 * byte_index +: 8];
            assign byte_average = {1'b0, prior_byte[7:1]} + {1'b0, current_byte[7:1]} + {7'd0, prior_byte[0] | current_byte[0]};
            assign blended[8 * byte_index +: 8] = (response_tag[3:2] == SELECT_PRIOR) ? prior_byte :
                                                  (response_tag[3:2] == SELECT_CURRENT) ? current_byte :
                                                  byte_average;
        end
    endgenerate

    // Pixel queue
    generate
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin : g_queue
            wire       entry_clock;
            reg [33:0] entry_data;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(response_valid & (queue_write == entry_index)),
                .test_enable(scan_en),
                .gated_clock(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_data <= {response_tag[1:0], blended};
            end

            assign queue_flat[34 * entry_index +: 34] = entry_data;
        end
    endgenerate

    assign queue_head = queue_flat[34 * queue_read +: 34];
    assign queue_pop = pix_ready & (queue_count != 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            if (response_valid)
                queue_write <= queue_write + 4'd1;
            if (queue_pop)
                queue_read <= queue_read + 4'd1;
            if (response_valid & ~queue_pop)
                queue_count <= queue_count + 5'd1;
            else if (queue_pop & ~response_valid)
                queue_count <= queue_count - 5'd1;
        end
    end

    // Pixel port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            pix_data <= 32'd0;
            pix_frame_start <= 1'b0;
            pix_line_end <= 1'b0;
        end else begin
            if (pix_ready)
                pix_valid <= (queue_count != 5'd0);
            if (queue_pop) begin
                pix_data <= queue_head[31:0];
                pix_line_end <= queue_head[32];
                pix_frame_start <= queue_head[33];
            end
        end
    end

endmodule
