// SAD engine
module sad_engine #(
    parameter TAPS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Slot command
    input  wire        slot_valid,
    input  wire [5:0]  slot_number,
    input  wire [2:0]  slot_row,
    input  wire [4:0]  slot_ring,
    input  wire        slot_read,
    input  wire [2:0]  slot_candidate,
    input  wire [4:0]  slot_word,
    input  wire [3:0]  slot_shift,
    input  wire [3:0]  slot_y,

    // Current-block row
    input  wire [63:0] current_data,

    // Window writes
    input  wire        fill_request,
    input  wire [4:0]  fill_slot,
    input  wire [2:0]  fill_pair,
    input  wire [63:0] fill_data_even,
    input  wire [63:0] fill_data_odd,
    output wire        fill_grant,

    // Window macros
    output wire        window0_request,
    output wire        window0_write,
    output wire [7:0]  window0_address,
    output wire [63:0] window0_write_data,
    input  wire [63:0] window0_read_data,
    output wire        window1_request,
    output wire        window1_write,
    output wire [7:0]  window1_address,
    output wire [63:0] window1_write_data,
    input  wire [63:0] window1_read_data,

    // Winner
    output reg         winner_valid,
    output reg  [7:0]  winner_x,
    output reg  [3:0]  winner_y
);

    localparam PIXELS = TAPS + 7;
    localparam MAX_SHIFT = 9 - TAPS;
    localparam LEVEL1 = (TAPS + 1) / 2;
    localparam LEVEL2 = (LEVEL1 + 1) / 2;

    // Register the slot inside the engine's fence
    // The slot fields arrive from the middle round the west stack, so they are registered here and the
    // address adds get a cycle of their own. Every stage below runs one cycle behind the candidate
    // generator's slot counter, and the spatial-candidate loop is now at its limit of seven cycles.
    reg         command_valid;
    reg  [5:0]  command_number;
    reg  [2:0]  command_row;
    reg  [4:0]  command_ring;
    reg         command_read;
    reg  [2:0]  command_candidate;
    reg  [4:0]  command_word;
    reg  [3:0]  command_shift;
    reg  [3:0]  command_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_valid <= 1'b0;
        else
            command_valid <= slot_valid;
    end

    always @(posedge clk) begin
        command_number <= slot_number;
        command_row <= slot_row;
        command_ring <= slot_ring;
        command_read <= slot_read;
        command_candidate <= slot_candidate;
        command_word <= slot_word;
        command_shift <= slot_shift;
        command_y <= slot_y;
    end

    // Decode the slot
    wire [3:0]  slot_line;
    wire [4:0]  left_slot;
    wire [3:0]  right_half;
    wire        left_in_macro1;
    wire [7:0]  left_address;
    wire [7:0]  right_address;
    wire        slot_first;
    wire        slot_last;
    wire        slot_init;
    wire        slot_final;
    wire [7:0]  slot_position;
    wire [11:0] slot_control;

    assign slot_line = 4'd4 + command_y + {1'b0, command_row};
    assign left_slot = command_ring + command_word;
    assign right_half = left_slot[4:1] + {3'b000, left_slot[0]};
    assign left_in_macro1 = left_slot[0] ^ slot_line[0];
    assign left_address = {slot_line, left_slot[4:1]};
    assign right_address = {slot_line, right_half};
    assign slot_first = (command_row == 3'd0);
    assign slot_last = (command_row == 3'd7);
    assign slot_init = (command_number == 6'd7);
    assign slot_final = (command_number == 6'd47);
    assign slot_position = {command_word, 3'b000} + {4'b0000, command_shift};
    assign slot_control = {left_in_macro1, command_shift, command_candidate, slot_first, slot_last, slot_init, slot_final};

    // Register the window addresses
    reg         address_read;
    reg  [7:0]  address_macro0;
    reg  [7:0]  address_macro1;
    reg         address_valid;
    reg  [11:0] address_control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_read <= 1'b0;
            address_valid <= 1'b0;
        end else begin
            address_read <= command_valid & command_read;
            address_valid <= command_valid;
        end
    end

    always @(posedge clk) begin
        address_macro0 <= left_in_macro1 ? right_address : left_address;
        address_macro1 <= left_in_macro1 ? left_address : right_address;
        address_control <= slot_control;
    end

    // Keep candidate positions
    reg  [7:0]  position_x [0:5];
    reg  [3:0]  position_y [0:5];

    always @(posedge clk) begin
        if (command_valid && slot_first) begin
            position_x[command_candidate] <= slot_position;
            position_y[command_candidate] <= command_y;
        end
    end

    // Pass window writes between reads
    wire        fill_even_in_macro1;
    wire [7:0]  fill_address_even;
    wire [7:0]  fill_address_odd;

    assign fill_grant = fill_request & ~address_read;
    assign fill_even_in_macro1 = fill_slot[0];
    assign fill_address_even = {fill_pair, 1'b0, fill_slot[4:1]};
    assign fill_address_odd = {fill_pair, 1'b1, fill_slot[4:1]};

    assign window0_request = address_read | fill_request;
    assign window0_write = ~address_read;
    assign window0_address = address_read ? address_macro0 : (fill_even_in_macro1 ? fill_address_odd : fill_address_even);
    assign window0_write_data = fill_even_in_macro1 ? fill_data_odd : fill_data_even;

    assign window1_request = address_read | fill_request;
    assign window1_write = ~address_read;
    assign window1_address = address_read ? address_macro1 : (fill_even_in_macro1 ? fill_address_even : fill_address_odd);
    assign window1_write_data = fill_even_in_macro1 ? fill_data_even : fill_data_odd;

    // Follow each slot through the macro
    reg         request_valid;
    reg         macro_valid;
    reg         capture_valid;
    reg  [11:0] request_control;
    reg  [11:0] macro_control;
    reg  [11:0] capture_control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            macro_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            request_valid <= address_valid;
            macro_valid <= request_valid;
            capture_valid <= macro_valid;
        end
    end

    always @(posedge clk) begin
        request_control <= address_control;
        macro_control <= request_control;
        capture_control <= macro_control;
    end

    wire        capture_swap;
    wire [3:0]  capture_shift;
    wire [6:0]  capture_flags;

    assign {capture_swap, capture_shift, capture_flags} = capture_control;

    // Select the tap pixels
    // A slot without a read uses the capture register as it stands, because the wrapper holds the last read data.
    wire [127:0] window_row;
    wire [3:0]   effective_shift;
    reg  [8*PIXELS-1:0] shifted_row;
    integer offset;

    assign window_row = capture_swap ? {window0_read_data, window1_read_data} : {window1_read_data, window0_read_data};
    assign effective_shift = (MAX_SHIFT >= 8) ? capture_shift : {1'b0, capture_shift[2:0]};

    always @(*) begin
        shifted_row = window_row[8*PIXELS-1:0];
        for (offset = 1; offset <= MAX_SHIFT; offset = offset + 1) begin
            if (effective_shift == offset[3:0])
                shifted_row = window_row[8*offset+:8*PIXELS];
        end
    end

    wire        shift_clock;
    reg  [8*PIXELS-1:0] shift_pixels;
    reg  [63:0] current_pixels;
    reg         shift_valid;
    reg  [6:0]  shift_flags;

    clock_gate u_shift_gate (
        .clk(clk),
        .enable(capture_valid),
        .test_enable(scan_en),
        .gated_clock(shift_clock)
    );

    always @(posedge shift_clock) begin
        shift_pixels <= shifted_row;
        current_pixels <= current_data;
        shift_flags <= capture_flags;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shift_valid <= 1'b0;
        else
            shift_valid <= capture_valid;
    end

    // Form absolute differences
    function automatic [7:0] absolute_difference;
        input [7:0] a;
        input [7:0] b;
        begin
            if (a > b)
                absolute_difference = a - b;
            else
                absolute_difference = b - a;
        end
    endfunction

    reg  [8:0]  pair_sum_next [0:4*TAPS-1];
    integer tap;
    integer pair;

    always @(*) begin
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
            for (pair = 0; pair < 4; pair = pair + 1) begin
                pair_sum_next[4*tap+pair] = {1'b0, absolute_difference(shift_pixels[8*(tap+2*pair)+:8], current_pixels[16*pair+:8])}
                                          + {1'b0, absolute_difference(shift_pixels[8*(tap+2*pair+1)+:8], current_pixels[16*pair+8+:8])};
            end
        end
    end

    wire        difference_clock;
    reg  [8:0]  pair_sum [0:4*TAPS-1];
    reg         difference_valid;
    reg  [6:0]  difference_flags;
    integer difference_index;

    clock_gate u_difference_gate (
        .clk(clk),
        .enable(shift_valid),
        .test_enable(scan_en),
        .gated_clock(difference_clock)
    );

    always @(posedge difference_clock) begin
        for (difference_index = 0; difference_index < 4*TAPS; difference_index = difference_index + 1)
            pair_sum[difference_index] <= pair_sum_next[difference_index];
        difference_flags <= shift_flags;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference_valid <= 1'b0;
        else
            difference_valid <= shift_valid;
    end

    wire [2:0]  difference_candidate;
    wire        difference_first;
    wire        difference_last;
    wire        difference_init;
    wire        difference_final;

    assign {difference_candidate, difference_first, difference_last, difference_init, difference_final} = difference_flags;

    // Accumulate each tap
    reg  [10:0] tap_sum [0:TAPS-1];
    reg  [13:0] accumulator0 [0:TAPS-1];
    reg  [13:0] accumulator1 [0:TAPS-1];
    integer     sum_tap;
    integer     tap0;
    integer     tap1;
    wire        accumulator0_clock;
    wire        accumulator1_clock;

    always @(*) begin
        for (sum_tap = 0; sum_tap < TAPS; sum_tap = sum_tap + 1)
            tap_sum[sum_tap] = ({2'b00, pair_sum[4*sum_tap]} + {2'b00, pair_sum[4*sum_tap+1]}) + ({2'b00, pair_sum[4*sum_tap+2]} + {2'b00, pair_sum[4*sum_tap+3]});
    end

    clock_gate u_accumulator0_gate (
        .clk(clk),
        .enable(difference_valid & ~difference_candidate[0]),
        .test_enable(scan_en),
        .gated_clock(accumulator0_clock)
    );

    clock_gate u_accumulator1_gate (
        .clk(clk),
        .enable(difference_valid & difference_candidate[0]),
        .test_enable(scan_en),
        .gated_clock(accumulator1_clock)
    );

    always @(posedge accumulator0_clock) begin
        for (tap0 = 0; tap0 < TAPS; tap0 = tap0 + 1) begin
            if (difference_first)
                accumulator0[tap0] <= {3'b000, tap_sum[tap0]};
            else
                accumulator0[tap0] <= accumulator0[tap0] + {3'b000, tap_sum[tap0]};
        end
    end

    always @(posedge accumulator1_clock) begin
        for (tap1 = 0; tap1 < TAPS; tap1 = tap1 + 1) begin
            if (difference_first)
                accumulator1[tap1] <= {3'b000, tap_sum[tap1]};
            else
                accumulator1[tap1] <= accumulator1[tap1] + {3'b000, tap_sum[tap1]};
        end
    end

    // Mark the finished candidate
    reg         done_valid;
    reg  [2:0]  done_candidate;
    reg         done_init;
    reg         done_final;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done_valid <= 1'b0;
        else
            done_valid <= difference_valid & difference_last;
    end

    always @(posedge clk) begin
        done_candidate <= difference_candidate;
        done_init <= difference_init;
        done_final <= difference_final;
    end

    // Find the least cost of a candidate
    function automatic [16:0] lower;
        input [16:0] a;
        input [16:0] b;
        begin
            if (b < a)
                lower = b;
            else
                lower = a;
        end
    endfunction

    reg  [16:0] level0_entry [0:TAPS-1];
    reg  [16:0] level1_next [0:LEVEL1-1];
    integer     entry_tap;
    integer     level1_index;

    always @(*) begin
        for (entry_tap = 0; entry_tap < TAPS; entry_tap = entry_tap + 1) begin
            if (done_candidate[0])
                level0_entry[entry_tap] = {accumulator1[entry_tap], entry_tap[2:0]};
            else
                level0_entry[entry_tap] = {accumulator0[entry_tap], entry_tap[2:0]};
        end
        for (level1_index = 0; level1_index < LEVEL1; level1_index = level1_index + 1) begin
            if (2*level1_index + 1 < TAPS)
                level1_next[level1_index] = lower(level0_entry[2*level1_index], level0_entry[2*level1_index+1]);
            else
                level1_next[level1_index] = level0_entry[2*level1_index];
        end
    end

    wire        level1_clock;
    reg  [13:0] level1_cost [0:LEVEL1-1];
    reg  [2:0]  level1_tap [0:LEVEL1-1];
    reg  [16:0] level1_entry [0:LEVEL1-1];
    reg         level1_valid;
    reg  [2:0]  level1_candidate;
    reg         level1_init;
    reg         level1_final;
    integer     level1_store;
    integer     level1_reset;
    integer     level1_view;

    clock_gate u_level1_gate (
        .clk(clk),
        .enable(done_valid),
        .test_enable(scan_en),
        .gated_clock(level1_clock)
    );

    always @(posedge level1_clock) begin
        for (level1_store = 0; level1_store < LEVEL1; level1_store = level1_store + 1)
            level1_cost[level1_store] <= level1_next[level1_store][16:3];
        level1_candidate <= done_candidate;
        level1_init <= done_init;
        level1_final <= done_final;
    end

    // Reset each tap number to its group's first tap
    // The high bits of a group's tap number never change, and in a group of
    // one tap none do. The reset keeps those bits as known constants, which
    // synthesis removes and the equivalence check can still prove.
    always @(posedge level1_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (level1_reset = 0; level1_reset < LEVEL1; level1_reset = level1_reset + 1)
                level1_tap[level1_reset] <= {level1_reset[1:0], 1'b0};
        end else begin
            for (level1_reset = 0; level1_reset < LEVEL1; level1_reset = level1_reset + 1)
                level1_tap[level1_reset] <= level1_next[level1_reset][2:0];
        end
    end

    always @(*) begin
        for (level1_view = 0; level1_view < LEVEL1; level1_view = level1_view + 1)
            level1_entry[level1_view] = {level1_cost[level1_view], level1_tap[level1_view]};
    end

    reg  [16:0] level2_next [0:LEVEL2-1];
    integer     level2_index;

    always @(*) begin
        for (level2_index = 0; level2_index < LEVEL2; level2_index = level2_index + 1) begin
            if (2*level2_index + 1 < LEVEL1)
                level2_next[level2_index] = lower(level1_entry[2*level2_index], level1_entry[2*level2_index+1]);
            else
                level2_next[level2_index] = level1_entry[2*level2_index];
        end
    end

    reg  [13:0] level2_cost [0:LEVEL2-1];
    reg  [2:0]  level2_tap [0:LEVEL2-1];
    reg  [16:0] level2_entry [0:LEVEL2-1];
    reg         level2_valid;
    reg  [2:0]  level2_candidate;
    reg         level2_init;
    reg         level2_final;
    integer     level2_store;
    integer     level2_reset;
    integer     level2_view;

    always @(posedge clk) begin
        for (level2_store = 0; level2_store < LEVEL2; level2_store = level2_store + 1)
            level2_cost[level2_store] <= level2_next[level2_store][16:3];
        level2_candidate <= level1_candidate;
        level2_init <= level1_init;
        level2_final <= level1_final;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (level2_reset = 0; level2_reset < LEVEL2; level2_reset = level2_reset + 1)
                level2_tap[level2_reset] <= {level2_reset[0], 2'b00};
        end else begin
            for (level2_reset = 0; level2_reset < LEVEL2; level2_reset = level2_reset + 1)
                level2_tap[level2_reset] <= level2_next[level2_reset][2:0];
        end
    end

    always @(*) begin
        for (level2_view = 0; level2_view < LEVEL2; level2_view = level2_view + 1)
            level2_entry[level2_view] = {level2_cost[level2_view], level2_tap[level2_view]};
    end

    wire [16:0] level3_next;

    assign level3_next = (LEVEL2 > 1) ? lower(level2_entry[0], level2_entry[LEVEL2-1]) : level2_entry[0];

    reg  [13:0] level3_cost;
    reg  [2:0]  level3_tap;
    reg         level3_valid;
    reg  [2:0]  level3_candidate;
    reg         level3_init;
    reg         level3_final;

    always @(posedge clk) begin
        level3_cost <= level3_next[16:3];
        level3_candidate <= level2_candidate;
        level3_init <= level2_init;
        level3_final <= level2_final;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            level3_tap <= 3'd0;
        else
            level3_tap <= level3_next[2:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level1_valid <= 1'b0;
            level2_valid <= 1'b0;
            level3_valid <= 1'b0;
        end else begin
            level1_valid <= done_valid;
            level2_valid <= level1_valid;
            level3_valid <= level2_valid;
        end
    end

    // Keep the block winner
    // Compare cost, candidate and tap as one number, so a tie goes to the lower candidate even when a pair finishes the higher one first.
    reg  [13:0] best_cost;
    reg  [2:0]  best_candidate;
    reg  [2:0]  best_tap;
    wire        level3_better;
    wire [7:0]  level3_x;

    assign level3_better = {level3_cost, level3_candidate, level3_tap} < {best_cost, best_candidate, best_tap};
    assign level3_x = position_x[level3_candidate] + {5'b00000, level3_tap};

    always @(posedge clk) begin
        if (level3_valid && (level3_init || level3_better)) begin
            best_cost <= level3_cost;
            best_candidate <= level3_candidate;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            best_tap <= 3'd0;
        else if (level3_valid && (level3_init || level3_better))
            best_tap <= level3_tap;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
            winner_x <= 8'd0;
            winner_y <= 4'd0;
        end else begin
            winner_valid <= level3_valid & level3_final;
            if (level3_valid && (level3_init || level3_better)) begin
                winner_x <= level3_x;
                winner_y <= position_y[level3_candidate];
            end
        end
    end

endmodule
