// Cross-check
module cross_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Configuration
    input  wire [11:0] check_config,

    // Row hand-off
    input  wire        row_estimated,
    output reg         row_checked,
    input  wire        row_released,

    // Vector row reads
    output wire [1:0]  check_vr_request,
    output wire [7:0]  check_vr_address0,
    output wire [7:0]  check_vr_address1,
    input  wire [1:0]  check_vr_grant,
    input  wire [63:0] vector_row0_read_data,
    input  wire [63:0] vector_row1_read_data,

    // Checked-vector writes
    output wire [1:0]  check_cv_request,
    output wire [7:0]  check_cv_address,
    output wire [63:0] check_cv_data,
    input  wire [1:0]  check_cv_grant,

    // Finished vector stream
    output reg         fvec_valid,
    input  wire        fvec_ready,
    output reg  [31:0] fvec_data
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_ISSUE = 3'd1;
    localparam [2:0] STATE_WAIT = 3'd2;
    localparam [2:0] STATE_COMPUTE = 3'd3;
    localparam [2:0] STATE_OUTPUT = 3'd4;
    localparam [2:0] STATE_ADVANCE = 3'd5;
    localparam [6:0] LAST_BLOCK = 7'd79;
    localparam [6:0] LAST_ROW = 7'd89;

    reg  [2:0]  state;
    reg  [7:0]  estimated_count;
    reg  [7:0]  row_count;
    reg  [7:0]  released_count;
    reg  [6:0]  row_in_frame;
    reg  [3:0]  lr_tolerance;
    reg  [3:0]  md_tolerance;
    reg  [3:0]  depth_margin;
    reg  [6:0]  block;
    reg  [6:0]  fetch_block;
    reg         has_block;
    reg         fetch_needed;
    reg         own_granted;
    reg         counterpart_granted;
    reg  [2:0]  own_pipe;
    reg  [2:0]  counterpart_pipe;
    reg  [2:0]  compute_count;
    reg         write_done;
    reg         push_done;
    reg  [35:0] own_word;
    reg  [35:0] next_word;
    reg  [15:0] counterpart_word;
    reg  [5:0]  offset_next;
    reg  [7:0]  column;
    reg  [8:0]  left_near;
    reg  [8:0]  lr_sum;
    reg  [8:0]  prior_change;
    reg  [8:0]  motion_change;
    reg         lr_within;
    reg  [9:0]  change_difference;
    reg         consistent;
    reg         disagreement;
    reg  [11:0] out_disparity;
    reg  [8:0]  out_near;
    reg  [8:0]  right_near;
    reg  [9:0]  left_difference;
    reg  [9:0]  right_difference;
    reg  [30:0] checked_word;
    reg  [1:0]  stage_count;
    reg  [30:0] stage_data0;
    reg  [30:0] stage_data1;
    wire        eye;
    wire        half;
    wire [7:0]  estimated_ahead;
    wire [7:0]  released_lag;
    wire        row_ready;
    wire        exists;
    wire        own_request;
    wire        counterpart_request;
    wire        own_grant;
    wire        counterpart_grant;
    wire        issue_done;
    wire        captures_done;
    wire [63:0] own_read_data;
    wire [63:0] counterpart_read_data;
    wire [5:0]  offset;
    wire        advance;
    wire        own_clock;
    wire        next_clock;
    wire        stage_clock0;
    wire        stage_clock1;
    wire        write_request;
    wire        push;
    wire        pop;
    wire        output_done;
    wire        has_left;
    wire        has_right;
    wire [4:0]  lr_limit;
    wire [5:0]  md_limit;
    wire [5:0]  depth_limit;
    wire        front;
    wire        behind;
    wire [1:0]  depth_order;

    // Row fields
    assign eye = row_in_frame[0];
    assign half = row_in_frame[1];

    // Row counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            estimated_count <= 8'd0;
        else if (row_estimated)
            estimated_count <= estimated_count + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            released_count <= 8'd0;
        else if (row_released)
            released_count <= released_count + 8'd1;
    end

    // Both eyes of the eye row estimated, and the compensator done with
    // the same eye two eye rows back
    assign estimated_ahead = estimated_count - row_count;
    assign released_lag = row_count - released_count;

    // A frame pair has an odd number of eye rows, so eye row 0 shares its
    // half with eye row 44 of the pair before. Wait for that row instead.
    assign row_ready = (estimated_ahead >= (eye ? 8'd1 : 8'd2)) & (released_lag <= ((row_in_frame[6:1] == 6'd0) ? 8'd1 : 8'd3));

    // Vector row reads
    assign exists = ~column[7] & (column[6:0] <= LAST_BLOCK);
    assign own_request = (state == STATE_ISSUE) & fetch_needed & ~own_granted;
    assign counterpart_request = (state == STATE_ISSUE) & has_block & exists & ~counterpart_granted;
    assign own_grant = own_request & (eye ? check_vr_grant[1] : check_vr_grant[0]);
    assign counterpart_grant = counterpart_request & (eye ? check_vr_grant[0] : check_vr_grant[1]);
    assign issue_done = (~own_request | own_grant) & (~counterpart_request | counterpart_grant);

    assign check_vr_request[0] = eye ? counterpart_request : own_request;
    assign check_vr_request[1] = eye ? own_request : counterpart_request;
    assign check_vr_address0 = eye ? {half, column[6:0]} : {half, fetch_block};
    assign check_vr_address1 = eye ? {half, fetch_block} : {half, column[6:0]};

    // Capture timing, three edges after the grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_pipe <= 3'd0;
            counterpart_pipe <= 3'd0;
        end else begin
            own_pipe <= {own_pipe[1:0], own_grant};
            counterpart_pipe <= {counterpart_pipe[1:0], counterpart_grant};
        end
    end

    assign captures_done = ~(|own_pipe) & ~(|counterpart_pipe);
    assign own_read_data = eye ? vector_row1_read_data : vector_row0_read_data;
    assign counterpart_read_data = eye ? vector_row0_read_data : vector_row1_read_data;

    // Counterpart column offset, floor((d.x + 4) / 8)
    assign offset = {own_read_data[19], own_read_data[19:15]} + {5'd0, own_read_data[14]};

    clock_gate u_next_gate (
        .clk(clk),
        .enable(own_pipe[2]),
        .test_enable(scan_en),
        .gated_clock(next_clock)
    );

    always @(posedge next_clock) begin
        next_word <= own_read_data[35:0];
        offset_next <= offset;
    end

    always @(posedge clk) begin
        if (counterpart_pipe[2])
            counterpart_word <= {counterpart_read_data[19:12], counterpart_read_data[7:0]};
    end

    // Check, stage 1
    always @(posedge clk) begin
        lr_sum <= {own_word[19], own_word[19:12]} + {counterpart_word[15], counterpart_word[15:8]};
        prior_change <= {own_word[31], own_word[31:24]} - {own_word[19], own_word[19:12]};
        motion_change <= {counterpart_word[7], counterpart_word[7:0]} - {own_word[7], own_word[7:0]};
    end

    // Check, stage 2
    assign lr_limit = {1'b0, lr_tolerance};

    always @(posedge clk) begin
        lr_within <= ($signed(lr_sum) <= $signed({4'd0, lr_limit})) & ($signed(lr_sum) >= -$signed({4'd0, lr_limit}));
        change_difference <= {prior_change[8], prior_change} - {motion_change[8], motion_change};
    end

    // Check, stage 3
    assign md_limit = {2'b00, md_tolerance};

    always @(posedge clk) begin
        consistent <= exists & lr_within;
        disagreement <= exists & lr_within & (($signed(change_difference) > $signed({4'd0, md_limit})) | ($signed(change_difference) < -$signed({4'd0, md_limit})));
        if (exists & lr_within) begin
            out_disparity <= own_word[23:12];
            out_near <= eye ? {own_word[19], own_word[19:12]} : -{own_word[19], own_word[19:12]};
        end else begin
            out_disparity <= own_word[35:24];
            out_near <= eye ? {own_word[31], own_word[31:24]} : -{own_word[31], own_word[31:24]};
        end
        right_near <= eye ? {next_word[19], next_word[19:12]} : -{next_word[19], next_word[19:12]};
    end

    // Check, stage 4
    always @(posedge clk) begin
        left_difference <= {out_near[8], out_near} - {left_near[8], left_near};
        right_difference <= {out_near[8], out_near} - {right_near[8], right_near};
    end

    // Depth order against the real neighbours
    assign has_left = (block != 7'd0);
    assign has_right = (block != LAST_BLOCK);
    assign depth_limit = {2'b00, depth_margin};
    assign front = (~has_left | ($signed(left_difference) > $signed({4'd0, depth_limit}))) & (~has_right | ($signed(right_difference) > $signed({4'd0, depth_limit})));
    assign behind = (~has_left | ($signed(left_difference) < -$signed({4'd0, depth_limit}))) & (~has_right | ($signed(right_difference) < -$signed({4'd0, depth_limit})));
    assign depth_order = front ? 2'd1 : (behind ? 2'd2 : 2'd0);

    // Check, stage 5
    always @(posedge clk) begin
        checked_word[7:0] <= own_word[7:0];
        checked_word[11:8] <= own_word[11:8];
        checked_word[23:12] <= out_disparity;
        checked_word[24] <= (row_in_frame == 7'd0) & (block == 7'd0);
        checked_word[25] <= ~consistent;
        checked_word[26] <= disagreement;
        checked_word[28:27] <= 2'd0;
        checked_word[30:29] <= depth_order;
    end

    // Checked-vector write and stream push
    assign write_request = (state == STATE_OUTPUT) & ~write_done;
    assign push = (state == STATE_OUTPUT) & ~push_done & (stage_count != 2'd2);
    assign output_done = (write_done | (write_request & (eye ? check_cv_grant[1] : check_cv_grant[0]))) & (push_done | push);

    assign check_cv_request[0] = write_request & ~eye;
    assign check_cv_request[1] = write_request & eye;
    assign check_cv_address = {half, block};
    assign check_cv_data = {33'd0, checked_word};

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            row_count <= 8'd0;
            row_in_frame <= 7'd0;
            row_checked <= 1'b0;
            lr_tolerance <= 4'd0;
            md_tolerance <= 4'd0;
            depth_margin <= 4'd0;
            block <= 7'd0;
            fetch_block <= 7'd0;
            has_block <= 1'b0;
            fetch_needed <= 1'b0;
            own_granted <= 1'b0;
            counterpart_granted <= 1'b0;
            compute_count <= 3'd0;
            write_done <= 1'b0;
            push_done <= 1'b0;
            left_near <= 9'd0;
            column <= 8'd0;
        end else begin
            row_checked <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (row_ready) begin
                        if (row_in_frame == 7'd0) begin
                            lr_tolerance <= check_config[3:0];
                            md_tolerance <= check_config[7:4];
                            depth_margin <= check_config[11:8];
                        end
                        has_block <= 1'b0;
                        fetch_block <= 7'd0;
                        fetch_needed <= 1'b1;
                        own_granted <= 1'b0;
                        counterpart_granted <= 1'b0;
                        state <= STATE_ISSUE;
                    end
                end
                STATE_ISSUE: begin
                    if (own_grant)
                        own_granted <= 1'b1;
                    if (counterpart_grant)
                        counterpart_granted <= 1'b1;
                    if (issue_done)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    compute_count <= 3'd0;
                    if (captures_done)
                        state <= has_block ? STATE_COMPUTE : STATE_ADVANCE;
                end
                STATE_COMPUTE: begin
                    // Stage 5 is valid five edges after the last capture
                    compute_count <= compute_count + 3'd1;
                    write_done <= 1'b0;
                    push_done <= 1'b0;
                    if (compute_count == 3'd3)
                        state <= STATE_OUTPUT;
                end
                STATE_OUTPUT: begin
                    if (write_request & (eye ? check_cv_grant[1] : check_cv_grant[0]))
                        write_done <= 1'b1;
                    if (push)
                        push_done <= 1'b1;
                    if (output_done) begin
                        left_near <= out_near;
                        if (block == LAST_BLOCK) begin
                            row_checked <= 1'b1;
                            row_count <= row_count + 8'd1;
                            row_in_frame <= (row_in_frame == LAST_ROW) ? 7'd0 : row_in_frame + 7'd1;
                            state <= STATE_IDLE;
                        end else begin
                            state <= STATE_ADVANCE;
                        end
                    end
                end
                STATE_ADVANCE: begin
                    block <= fetch_block;
                    column <= {1'b0, fetch_block} + {{2{offset_next[5]}}, offset_next};
                    has_block <= 1'b1;
                    fetch_needed <= (fetch_block != LAST_BLOCK);
                    fetch_block <= fetch_block + 7'd1;
                    own_granted <= 1'b0;
                    counterpart_granted <= 1'b0;
                    state <= STATE_ISSUE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Current block word
    assign advance = (state == STATE_ADVANCE);

    clock_gate u_own_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clock(own_clock)
    );

    always @(posedge own_clock) begin
        own_word <= next_word;
    end

    // Finished vector stage, two entries behind the port register
    assign pop = fvec_ready & (stage_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_count <= 2'd0;
        end else begin
            case ({push, pop})
                2'b10:   stage_count <= stage_count + 2'd1;
                2'b01:   stage_count <= stage_count - 2'd1;
                default: stage_count <= stage_count;
            endcase
        end
    end

    clock_gate u_stage_gate0 (
        .clk(clk),
        .enable(pop | (push & (stage_count == 2'd0))),
        .test_enable(scan_en),
        .gated_clock(stage_clock0)
    );

    always @(posedge stage_clock0) begin
        stage_data0 <= (stage_count == 2'd2) ? stage_data1 : checked_word;
    end

    clock_gate u_stage_gate1 (
        .clk(clk),
        .enable(push & (stage_count != 2'd0)),
        .test_enable(scan_en),
        .gated_clock(stage_clock1)
    );

    always @(posedge stage_clock1) begin
        stage_data1 <= checked_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fvec_valid <= 1'b0;
            fvec_data <= 32'd0;
        end else begin
            if (fvec_ready)
                fvec_valid <= (stage_count != 2'd0);
            if (pop)
                fvec_data <= {1'b0, stage_data0};
        end
    end

endmodule
