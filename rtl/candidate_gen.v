// Candidate generator
module candidate_gen #(
    parameter TAPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Temporal vector stream
    input  wire        tvec_valid,
    output reg         tvec_ready,
    input  wire [31:0] tvec_data,

    // Configuration
    input  wire        config_loaded,

    // Window fill hand-off
    input  wire        block_ready,
    input  wire        fill_starved,
    output reg         block_start,
    output reg         block_done,
    output reg  [3:0]  current_row,

    // Slot command, both engines
    output reg         slot_valid,
    output reg  [5:0]  slot_number,
    output wire [2:0]  slot_row,
    output reg  [4:0]  slot_ring,

    // Motion engine slot
    output wire        motion_slot_read,
    output wire [2:0]  motion_slot_candidate,
    output wire [4:0]  motion_slot_word,
    output wire [3:0]  motion_slot_shift,
    output wire [3:0]  motion_slot_y,

    // Disparity engine slot
    output wire        disparity_slot_read,
    output wire [2:0]  disparity_slot_candidate,
    output wire [4:0]  disparity_slot_word,
    output wire [3:0]  disparity_slot_shift,
    output wire [3:0]  disparity_slot_y,

    // Winners
    input  wire        motion_winner_valid,
    input  wire [7:0]  motion_winner_x,
    input  wire [3:0]  motion_winner_y,
    input  wire        disparity_winner_valid,
    input  wire [7:0]  disparity_winner_x,
    input  wire [3:0]  disparity_winner_y,

    // Vector row macros
    output wire        vector_row0_request,
    output wire        vector_row0_write,
    output wire [7:0]  vector_row0_address,
    output wire [63:0] vector_row0_write_data,
    input  wire [63:0] vector_row0_read_data,
    output wire        vector_row1_request,
    output wire        vector_row1_write,
    output wire [7:0]  vector_row1_address,
    output wire [63:0] vector_row1_write_data,
    input  wire [63:0] vector_row1_read_data,

    // Cross-check reads of the vector rows
    input  wire [1:0]  check_vr_request,
    input  wire [7:0]  check_vr_address0,
    input  wire [7:0]  check_vr_address1,
    output wire [1:0]  check_vr_grant,

    // Row hand-off
    output reg         row_estimated,
    input  wire        row_checked,

    // Status
    output reg  [31:0] block_count,
    output reg  [31:0] work_cycles,
    output reg  [31:0] held_cycles,
    output reg  [7:0]  frame_count
);

    localparam integer CENTRE = (TAPS - 1) / 2;
    localparam integer RIGHT_LIMIT = 9 - 2 * TAPS;
    localparam integer TAP_COUNT = TAPS;
    localparam integer RIGHT_BOUND = (RIGHT_LIMIT >= 0) ? RIGHT_LIMIT : 0;
    localparam integer LOW_BOUND = TAPS - 1;
    localparam integer HIGH_BOUND = TAPS + 6;
    localparam integer RIGHT_REACH = 2 * TAPS + 6;
    localparam [3:0] TAP_SHIFT = TAP_COUNT[3:0];
    localparam [3:0] RIGHT_SHIFT_MAX = RIGHT_BOUND[3:0];
    localparam [7:0] LOW_MARGIN = LOW_BOUND[7:0];
    localparam [7:0] HIGH_MARGIN = HIGH_BOUND[7:0];
    localparam signed [8:0] RIGHT_SPAN = RIGHT_REACH[8:0];
    localparam signed [8:0] LEFT_SPAN = TAP_COUNT[8:0];
    localparam [2:0] HIGH_LOW_BITS = 3'b111 - HIGH_MARGIN[2:0];

    // Step back to the tap group start
    function automatic [2:0] group_back;
        input [2:0] remainder;
        integer position;
        integer back;
        integer best_distance;
        integer distance;
        reg   [2:0] best;
        begin
            position = {29'd0, remainder};
            best = CENTRE[2:0];
            best_distance = 8;
            if ((position - CENTRE + 8) % 8 > 9 - TAPS) begin
                for (back = 0; back < TAPS; back = back + 1) begin
                    distance = (back > CENTRE) ? back - CENTRE : CENTRE - back;
                    if ((position - back + 8) % 8 <= 9 - TAPS && distance < best_distance) begin
                        best = back[2:0];
                        best_distance = distance;
                    end
                end
            end
            group_back = best;
        end
    endfunction

    // Clamp a base candidate and place its tap group
    // A placed group starts in the first word of its read, so the top bit of
    // its shift is always 0 and is left out of the held candidate.
    function automatic [11:0] place;
        input signed [7:0] x;
        input signed [3:0] y;
        input signed [7:0] low;
        input signed [7:0] high;
        reg   signed [7:0] position;
        reg          [7:0] start;
        reg   signed [3:0] line;
        begin
            if (x < low)
                position = low;
            else if (x > high)
                position = high;
            else
                position = x;
            start = position - {5'b00000, group_back(position[2:0])};
            if (y < -4'sd4)
                line = -4'sd4;
            else if (y > 4'sd4)
                line = 4'sd4;
            else
                line = y;
            place = {start[7:3], start[2:0], line};
        end
    endfunction

    // Restore the shift bit of a placed candidate
    function automatic [12:0] widen;
        input [11:0] placed;
        begin
            widen = {placed[11:7], 1'b0, placed[6:0]};
        end
    endfunction

    // Move a candidate by one line
    function automatic [3:0] vertical;
        input signed [3:0] y;
        begin
            if (y <= 4'sd3)
                vertical = y + 4'sd1;
            else
                vertical = y - 4'sd1;
        end
    endfunction

    // Bound the reach of a block
    function automatic [7:0] reach_low;
        input [6:0] column;
        begin
            if (column >= 7'd15)
                reach_low = -8'sd120;
            else
                reach_low = 8'd0 - {column[4:0], 3'b000};
        end
    endfunction

    function automatic [7:0] reach_high;
        input [6:0] column;
        begin
            if (column <= 7'd64)
                reach_high = 8'd127;
            else
                reach_high = 8'd127 - {column[4:0], 3'b000};
        end
    endfunction

    // Take temporal vectors
    reg         tvec_seek;
    reg         tvec_in_valid;
    reg  [24:0] tvec_in_data;
    reg  [23:0] tvec_queue [0:3];
    reg  [1:0]  tvec_head;
    reg  [1:0]  tvec_tail;
    reg  [2:0]  tvec_count;
    reg         tvec_starved;
    wire        tvec_transfer;
    wire        tvec_push;
    wire        prep_load;
    wire [2:0]  tvec_count_next;
    reg         prep_valid;

    assign tvec_transfer = tvec_valid & tvec_ready;
    assign tvec_push = tvec_in_valid & (~tvec_seek | tvec_in_data[24]);
    assign prep_load = ~prep_valid & (tvec_count >= 3'd2);
    assign tvec_count_next = tvec_count + {2'b00, tvec_push} - {1'b0, prep_load, 1'b0};

    always @(posedge clk) begin
        if (tvec_transfer)
            tvec_in_data <= tvec_data[24:0];
        if (tvec_push)
            tvec_queue[tvec_tail] <= tvec_in_data[23:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tvec_ready <= 1'b0;
            tvec_seek <= 1'b1;
            tvec_in_valid <= 1'b0;
            tvec_head <= 2'd0;
            tvec_tail <= 2'd0;
            tvec_count <= 3'd0;
            tvec_starved <= 1'b0;
        end else begin
            tvec_in_valid <= tvec_transfer;
            if (tvec_in_valid && tvec_in_data[24])
                tvec_seek <= 1'b0;
            if (tvec_push)
                tvec_tail <= tvec_tail + 2'd1;
            if (prep_load)
                tvec_head <= tvec_head + 2'd2;
            tvec_count <= tvec_count_next;
            tvec_ready <= (tvec_count_next + {2'b00, tvec_transfer}) <= 3'd3;
            tvec_starved <= tvec_ready & ~tvec_valid;
        end
    end

    // Track the next block
    reg  [6:0]  next_column;
    reg  [6:0]  next_row;
    reg  [4:0]  next_ring;
    reg  [7:0]  next_reach_low;
    reg  [7:0]  next_reach_high;
    reg  [7:0]  next_low;
    reg  [7:0]  next_high;
    wire [6:0]  following_column;
    wire        start_block;

    assign following_column = (next_column == 7'd79) ? 7'd0 : next_column + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_column <= 7'd0;
            next_row <= 7'd0;
            next_ring <= 5'd0;
            next_reach_low <= reach_low(7'd0);
            next_reach_high <= reach_high(7'd0);
            next_low <= reach_low(7'd0) + LOW_MARGIN;
            next_high <= reach_high(7'd0) - HIGH_MARGIN;
        end else if (start_block) begin
            next_column <= following_column;
            if (next_column == 7'd79)
                next_row <= (next_row == 7'd89) ? 7'd0 : next_row + 7'd1;
            next_ring <= next_ring + 5'd1;
            next_reach_low <= reach_low(following_column);
            next_reach_high <= reach_high(following_column);
            next_low <= reach_low(following_column) + LOW_MARGIN;
            next_high <= reach_high(following_column) - HIGH_MARGIN;
        end
    end

    // Place the temporal candidates
    wire [23:0] temporal1;
    wire [23:0] temporal2;
    reg  [11:0] prep_motion0;
    reg  [11:0] prep_motion1;
    reg  [11:0] prep_disparity0;
    reg  [11:0] prep_disparity1;
    reg  [11:0] prep_prior;

    assign temporal1 = tvec_queue[tvec_head];
    assign temporal2 = tvec_queue[tvec_head + 2'd1];

    wire        prep_clock;

    clock_gate u_prep_gate (
        .clk(clk),
        .enable(prep_load),
        .test_enable(scan_en),
        .gated_clock(prep_clock)
    );

    always @(posedge prep_clock) begin
        prep_motion0 <= place(temporal1[7:0], temporal1[11:8], next_low, next_high);
        prep_disparity0 <= place(temporal1[19:12], temporal1[23:20], next_low, next_high);
        prep_motion1 <= place(temporal2[7:0], temporal2[11:8], next_low, next_high);
        prep_disparity1 <= place(temporal2[19:12], temporal2[23:20], next_low, next_high);
        prep_prior <= temporal1[23:12];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            prep_valid <= 1'b0;
        else if (prep_load)
            prep_valid <= 1'b1;
        else if (start_block)
            prep_valid <= 1'b0;
    end

    // Start a block
    reg  [2:0]  rows_open;
    reg         started;
    wire        row_allowed;
    wire        slot_free;
    wire        waiting;

    // A frame pair has an odd number of eye rows, so eye row 0 shares its
    // vector row half with eye row 44 of the pair before. Start it only once
    // every open row has been checked.
    assign row_allowed = (next_column != 7'd0) || (rows_open <= {1'b0, next_row[6:1] != 6'd0, next_row[0]});
    assign slot_free = ~slot_valid | (slot_number == 6'd47);
    assign start_block = slot_free & block_ready & prep_valid & config_loaded & row_allowed;
    assign waiting = started & ~slot_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_open <= 3'd0;
            started <= 1'b0;
        end else begin
            if (start_block)
                started <= 1'b1;
            if (start_block && next_column == 7'd0 && !row_checked)
                rows_open <= rows_open + 3'd1;
            else if (row_checked && !(start_block && next_column == 7'd0))
                rows_open <= rows_open - 3'd1;
        end
    end

    // Count slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_number <= 6'd0;
            block_start <= 1'b0;
        end else begin
            block_start <= start_block;
            if (slot_valid && slot_number != 6'd47) begin
                slot_number <= slot_number + 6'd1;
            end else begin
                slot_valid <= start_block;
                slot_number <= 6'd0;
            end
        end
    end

    assign slot_row = (slot_number[5] | slot_number[4]) ? slot_number[3:1] : slot_number[2:0];

    // Load the running block
    reg  [6:0]  block_column;
    reg         block_eye;
    reg         block_row_odd;
    reg         block_row_zero;
    reg  [7:3]  block_reach_low_word;
    reg  [7:3]  block_reach_high_word;
    reg  [7:3]  block_low_word;
    reg  [7:3]  block_high_word;
    wire [7:0]  block_reach_low;
    wire [7:0]  block_reach_high;
    wire [7:0]  block_low;
    wire [7:0]  block_high;
    reg  [11:0] block_prior;
    reg  [11:0] motion_candidate0;
    reg  [11:0] motion_candidate1;
    reg  [11:0] disparity_candidate0;
    reg  [11:0] disparity_candidate1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_column <= 7'd0;
            block_eye <= 1'b0;
            block_row_odd <= 1'b0;
            block_row_zero <= 1'b1;
            slot_ring <= 5'd0;
        end else if (start_block) begin
            block_column <= next_column;
            block_eye <= next_row[0];
            block_row_odd <= next_row[1];
            block_row_zero <= (next_row[6:1] == 6'd0);
            slot_ring <= next_ring;
        end
    end

    wire        block_clock;

    clock_gate u_block_gate (
        .clk(clk),
        .enable(start_block),
        .test_enable(scan_en),
        .gated_clock(block_clock)
    );

    always @(posedge block_clock) begin
        block_reach_low_word <= next_reach_low[7:3];
        block_reach_high_word <= next_reach_high[7:3];
        block_low_word <= next_low[7:3];
        block_high_word <= next_high[7:3];
        block_prior <= prep_prior;
        motion_candidate0 <= prep_motion0;
        motion_candidate1 <= prep_motion1;
        disparity_candidate0 <= prep_disparity0;
        disparity_candidate1 <= prep_disparity1;
    end

    // Rebuild the bounds from their words
    // Reaches step by whole words of eight pixels, so bits 2:0 of every bound
    // are fixed by the margins and only bits 7:3 are held.
    assign block_reach_low = {block_reach_low_word, 3'b000};
    assign block_reach_high = {block_reach_high_word, 3'b111};
    assign block_low = {block_low_word, LOW_MARGIN[2:0]};
    assign block_high = {block_high_word, HIGH_LOW_BITS};

    // Read the row above
    wire        upper_issue;
    wire        left_issue;
    wire [6:0]  upper_column;
    reg  [3:0]  upper_pipe;
    reg  [3:0]  left_pipe;
    wire        upper_place;
    wire        left_place;
    reg  [23:0] above_vector;

    assign upper_issue = slot_valid & (slot_number == 6'd0);
    assign left_issue = slot_valid & (slot_number == 6'd1) & (block_column == 7'd0);
    assign upper_column = (block_column == 7'd79) ? 7'd79 : block_column + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_pipe <= 4'd0;
            left_pipe <= 4'd0;
        end else begin
            upper_pipe <= {upper_pipe[2:0], upper_issue};
            left_pipe <= {left_pipe[2:0], left_issue};
        end
    end

    assign upper_place = upper_pipe[3];
    assign left_place = left_pipe[3];

    always @(posedge clk) begin
        if (upper_pipe[2] || left_pipe[2]) begin
            if (block_row_zero)
                above_vector <= 24'd0;
            else if (block_eye)
                above_vector <= vector_row1_read_data[23:0];
            else
                above_vector <= vector_row0_read_data[23:0];
        end
    end

    // Place the upper-right candidates
    reg  [11:0] motion_candidate2;
    reg  [11:0] disparity_candidate2;
    reg  [12:0] motion_candidate3;
    reg  [12:0] disparity_candidate3;
    reg         motion_pair_vertical;
    reg         disparity_pair_vertical;
    reg         motion_upper3;
    reg         disparity_upper3;

    // Update a placed candidate
    // A horizontal update keeps the base word, so both groups come from one read even when the shift reaches 8 at one tap.
    function automatic [13:0] update;
        input [12:0] base;
        input signed [7:0] low;
        input signed [7:0] high;
        reg   signed [8:0] start;
        reg   signed [8:0] left_edge;
        reg   signed [8:0] right_edge;
        reg          [3:0] shift;
        reg   signed [3:0] y;
        begin
            start = {base[12], base[12:8], base[6:4]};
            left_edge = {low[7], low};
            right_edge = {high[7], high};
            shift = base[7:4];
            y = base[3:0];
            if (RIGHT_LIMIT >= 0 && shift <= RIGHT_SHIFT_MAX && start + RIGHT_SPAN <= right_edge)
                update = {1'b0, base[12:8], shift + TAP_SHIFT, base[3:0]};
            else if (shift >= TAP_SHIFT && start - LEFT_SPAN >= left_edge)
                update = {1'b0, base[12:8], shift - TAP_SHIFT, base[3:0]};
            else
                update = {1'b1, base[12:4], vertical(y)};
        end
    endfunction

    reg         upper_update;
    wire [13:0] motion_update;
    wire [13:0] disparity_update;

    assign motion_update = update(widen(motion_candidate2), block_reach_low, block_reach_high);
    assign disparity_update = update(widen(disparity_candidate2), block_reach_low, block_reach_high);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            upper_update <= 1'b0;
        else
            upper_update <= upper_place;
    end

    always @(posedge clk) begin
        if (upper_place) begin
            motion_candidate2 <= place(above_vector[7:0], above_vector[11:8], block_low, block_high);
            disparity_candidate2 <= place(above_vector[19:12], above_vector[23:20], block_low, block_high);
        end
        if (upper_update) begin
            motion_candidate3 <= motion_update[12:0];
            disparity_candidate3 <= disparity_update[12:0];
            motion_pair_vertical <= motion_update[13];
            disparity_pair_vertical <= disparity_update[13];
            motion_upper3 <= motion_update[13] & (motion_candidate2[3:0] == 4'd4);
            disparity_upper3 <= disparity_update[13] & (disparity_candidate2[3:0] == 4'd4);
        end
    end

    // Register the winners
    wire        winners_valid;
    reg         left_ready;
    reg  [7:0]  motion_winner_x_held;
    reg  [3:0]  motion_winner_y_held;
    reg  [7:0]  disparity_winner_x_held;
    reg  [3:0]  disparity_winner_y_held;

    assign winners_valid = motion_winner_valid & disparity_winner_valid;

    always @(posedge clk) begin
        if (winners_valid) begin
            motion_winner_x_held <= motion_winner_x;
            motion_winner_y_held <= motion_winner_y;
            disparity_winner_x_held <= disparity_winner_x;
            disparity_winner_y_held <= disparity_winner_y;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            left_ready <= 1'b0;
        else
            left_ready <= winners_valid;
    end

    // Remember the finishing block
    reg  [6:0]  finish_column;
    reg         finish_eye;
    reg         finish_row_odd;
    reg  [11:0] finish_prior;
    reg  [7:0]  left_low;
    reg  [7:0]  left_high;
    reg         left_use;
    wire        slot_last;

    assign slot_last = slot_valid & (slot_number == 6'd47);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_column <= 7'd0;
            finish_eye <= 1'b0;
            finish_row_odd <= 1'b0;
            left_low <= reach_low(7'd0) + LOW_MARGIN;
            left_high <= reach_high(7'd0) - HIGH_MARGIN;
            left_use <= 1'b0;
        end else if (slot_last) begin
            finish_column <= block_column;
            finish_eye <= block_eye;
            finish_row_odd <= block_row_odd;
            left_low <= next_low;
            left_high <= next_high;
            left_use <= (next_column != 7'd0);
        end
    end

    always @(posedge clk) begin
        if (slot_last)
            finish_prior <= block_prior;
    end

    // Place the left candidates
    reg  [11:0] motion_candidate4;
    reg  [11:0] disparity_candidate4;
    reg  [3:0]  motion_candidate5_y;
    reg  [3:0]  disparity_candidate5_y;
    reg         motion_upper5;
    reg         disparity_upper5;
    wire [11:0] left_motion;
    wire [11:0] left_disparity;
    wire [11:0] motion_left_placed;
    wire [11:0] disparity_left_placed;

    assign left_motion = left_place ? above_vector[11:0] : {motion_winner_y_held, motion_winner_x_held};
    assign left_disparity = left_place ? above_vector[23:12] : {disparity_winner_y_held, disparity_winner_x_held};
    assign motion_left_placed = place(left_motion[7:0], left_motion[11:8], left_low, left_high);
    assign disparity_left_placed = place(left_disparity[7:0], left_disparity[11:8], left_low, left_high);

    always @(posedge clk) begin
        if (left_place || (left_ready && left_use)) begin
            motion_candidate4 <= motion_left_placed;
            disparity_candidate4 <= disparity_left_placed;
            motion_candidate5_y <= vertical(motion_left_placed[3:0]);
            disparity_candidate5_y <= vertical(disparity_left_placed[3:0]);
            motion_upper5 <= (motion_left_placed[3:0] == 4'd4);
            disparity_upper5 <= (disparity_left_placed[3:0] == 4'd4);
        end
    end

    // Select the candidate of each slot
    function automatic [16:0] select;
        input [5:0]  number;
        input [11:0] candidate0;
        input [11:0] candidate1;
        input [11:0] candidate2;
        input [12:0] candidate3;
        input [11:0] candidate4;
        input [3:0]  candidate5_y;
        input        pair_vertical;
        input        upper3;
        input        upper5;
        reg          odd;
        begin
            odd = number[0];
            if (number < 6'd8)
                select = {1'b1, 3'd0, widen(candidate0)};
            else if (number < 6'd16)
                select = {1'b1, 3'd1, widen(candidate1)};
            else if (number < 6'd32) begin
                if (odd ^ upper3)
                    select = {(number == 6'd16) | (pair_vertical ? odd : ~odd), 3'd3, candidate3};
                else
                    select = {(number == 6'd16) | (pair_vertical ? odd : ~odd), 3'd2, widen(candidate2)};
            end else begin
                if (odd ^ upper5)
                    select = {(number == 6'd32) | odd, 3'd5, candidate4[11:7], 1'b0, candidate4[6:4], candidate5_y};
                else
                    select = {(number == 6'd32) | odd, 3'd4, widen(candidate4)};
            end
        end
    endfunction

    wire [16:0] motion_select;
    wire [16:0] disparity_select;

    assign motion_select = select(slot_number, motion_candidate0, motion_candidate1, motion_candidate2, motion_candidate3,
                                  motion_candidate4, motion_candidate5_y, motion_pair_vertical, motion_upper3, motion_upper5);
    assign disparity_select = select(slot_number, disparity_candidate0, disparity_candidate1, disparity_candidate2, disparity_candidate3,
                                     disparity_candidate4, disparity_candidate5_y, disparity_pair_vertical, disparity_upper3, disparity_upper5);

    assign {motion_slot_read, motion_slot_candidate, motion_slot_word, motion_slot_shift, motion_slot_y} = motion_select;
    assign {disparity_slot_read, disparity_slot_candidate, disparity_slot_word, disparity_slot_shift, disparity_slot_y} = disparity_select;

    // Read current-block rows four cycles behind the slot
    // Keep block_done where it was, although the last row is now read one edge later. The first write
    // into the released bank still comes one edge after that read.
    reg  [3:0]  row_pipe1;
    reg  [3:0]  row_pipe2;
    reg  [3:0]  row_pipe3;
    reg         row_last1;
    reg         row_last2;
    reg         row_last3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_pipe1 <= 4'd0;
            row_pipe2 <= 4'd0;
            row_pipe3 <= 4'd0;
            current_row <= 4'd0;
            row_last1 <= 1'b0;
            row_last2 <= 1'b0;
            row_last3 <= 1'b0;
            block_done <= 1'b0;
        end else begin
            row_pipe1 <= {slot_ring[0], slot_row};
            row_pipe2 <= row_pipe1;
            row_pipe3 <= row_pipe2;
            current_row <= row_pipe3;
            row_last1 <= slot_last;
            row_last2 <= row_last1;
            row_last3 <= row_last2;
            block_done <= row_last3;
        end
    end

    // Share the vector row macros
    reg         write_pending;
    wire [1:0]  own_read;
    wire [1:0]  own_write;
    wire [7:0]  read_address;
    wire [7:0]  write_address;
    wire [63:0] write_word;

    assign own_read[0] = ~block_row_zero & ~block_eye & (upper_issue | left_issue);
    assign own_read[1] = ~block_row_zero & block_eye & (upper_issue | left_issue);
    assign own_write[0] = write_pending & ~finish_eye & ~own_read[0];
    assign own_write[1] = write_pending & finish_eye & ~own_read[1];
    assign check_vr_grant = check_vr_request & ~own_read & ~own_write;
    assign read_address = {~block_row_odd, left_issue ? 7'd0 : upper_column};
    assign write_address = {finish_row_odd, finish_column};
    assign write_word = {28'd0, finish_prior, disparity_winner_y_held, disparity_winner_x_held, motion_winner_y_held, motion_winner_x_held};

    assign vector_row0_request = own_read[0] | own_write[0] | check_vr_grant[0];
    assign vector_row0_write = own_write[0];
    assign vector_row0_address = own_read[0] ? read_address : (own_write[0] ? write_address : check_vr_address0);
    assign vector_row0_write_data = write_word;

    assign vector_row1_request = own_read[1] | own_write[1] | check_vr_grant[1];
    assign vector_row1_write = own_write[1];
    assign vector_row1_address = own_read[1] ? read_address : (own_write[1] ? write_address : check_vr_address1);
    assign vector_row1_write_data = write_word;

    // Hand off finished rows
    wire        write_issued;
    reg         row_written;

    assign write_issued = |own_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            row_written <= 1'b0;
            row_estimated <= 1'b0;
        end else begin
            if (left_ready)
                write_pending <= 1'b1;
            else if (write_issued)
                write_pending <= 1'b0;
            row_written <= write_issued & (finish_column == 7'd79);
            row_estimated <= row_written;
        end
    end

    // Classify each cycle one cycle late, in step with the registered stream pins
    reg         counted;
    reg         restart;
    reg         wait_held;
    reg         wait_fill;
    reg         wait_temporal;
    reg         last_held;
    reg         last_starved;
    wire        held_now;
    wire        starved_now;
    wire        held;
    wire        starved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 1'b0;
            restart <= 1'b0;
            wait_held <= 1'b0;
            wait_fill <= 1'b0;
            wait_temporal <= 1'b0;
            last_held <= 1'b0;
            last_starved <= 1'b0;
        end else begin
            counted <= started;
            restart <= waiting & start_block;
            wait_held <= waiting & ~row_allowed;
            wait_fill <= waiting & ~block_ready;
            wait_temporal <= waiting & ~prep_valid;
            last_held <= held;
            last_starved <= starved;
        end
    end

    assign held_now = wait_held;
    assign starved_now = ~wait_held & ((wait_fill & fill_starved) | (wait_temporal & tvec_starved));

    // Charge the restart cycle after a wait to that wait, because the first slot issues one cycle after the release.
    assign held = restart ? last_held : held_now;
    assign starved = restart ? last_starved : starved_now;

    // Count blocks, cycles and frames
    reg         block_finished;
    reg         frame_started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_finished <= 1'b0;
            frame_started <= 1'b0;
            block_count <= 32'd0;
            work_cycles <= 32'd0;
            held_cycles <= 32'd0;
            frame_count <= 8'd0;
        end else begin
            block_finished <= write_issued;
            frame_started <= start_block & (next_column == 7'd0) & (next_row == 7'd0);
            if (block_finished)
                block_count <= block_count + 32'd1;
            if (counted && !held && !starved)
                work_cycles <= work_cycles + 32'd1;
            if (held)
                held_cycles <= held_cycles + 32'd1;
            if (frame_started)
                frame_count <= frame_count + 8'd1;
        end
    end

endmodule
