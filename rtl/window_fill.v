// Window fill
module window_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Fill stream
    input  wire        fill_valid,
    output reg         fill_ready,
    input  wire [63:0] fill_data,
    input  wire [7:0]  fill_tag,
    output reg         fill_starved,

    // Block hand-off
    output wire        block_ready,
    input  wire        block_start,
    input  wire        block_done,

    // Current-block buffer
    input  wire [3:0]  current_row,
    output reg  [63:0] current_data,

    // Motion window writes
    output wire        motion_fill_request,
    output wire [4:0]  motion_fill_slot,
    output wire [2:0]  motion_fill_pair,
    output wire [63:0] motion_fill_data_even,
    output wire [63:0] motion_fill_data_odd,
    input  wire        motion_fill_grant,

    // Disparity window writes
    output wire        disparity_fill_request,
    output wire [4:0]  disparity_fill_slot,
    output wire [2:0]  disparity_fill_pair,
    output wire [63:0] disparity_fill_data_even,
    output wire [63:0] disparity_fill_data_odd,
    input  wire        disparity_fill_grant
);

    localparam MODE_MARK = 2'd0;
    localparam MODE_COLUMNS = 2'd1;
    localparam MODE_RUN = 2'd2;

    // Buffer words beside the pins
    reg         input_write;
    reg         input_read;
    reg  [1:0]  input_full;
    reg  [63:0] input_data0;
    reg  [63:0] input_data1;
    reg  [2:0]  input_tag0;
    reg  [2:0]  input_tag1;
    wire        fill_transfer;
    wire        input_pop;
    wire [1:0]  input_count_next;
    wire        input0_clock;
    wire        input1_clock;

    assign fill_transfer = fill_valid & fill_ready;
    assign input_count_next = {1'b0, input_full[0]} + {1'b0, input_full[1]} + {1'b0, fill_transfer} - {1'b0, input_pop};

    clock_gate u_input0_gate (
        .clk(clk),
        .enable(fill_transfer & ~input_write),
        .test_enable(scan_en),
        .gated_clock(input0_clock)
    );

    clock_gate u_input1_gate (
        .clk(clk),
        .enable(fill_transfer & input_write),
        .test_enable(scan_en),
        .gated_clock(input1_clock)
    );

    always @(posedge input0_clock) begin
        input_data0 <= fill_data;
        input_tag0 <= fill_tag[2:0];
    end

    always @(posedge input1_clock) begin
        input_data1 <= fill_data;
        input_tag1 <= fill_tag[2:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_ready <= 1'b0;
            fill_starved <= 1'b0;
            input_write <= 1'b0;
            input_read <= 1'b0;
            input_full <= 2'b00;
        end else begin
            fill_ready <= (input_count_next < 2'd2);
            fill_starved <= fill_ready & ~fill_valid;
            if (fill_transfer)
                input_write <= ~input_write;
            if (input_pop)
                input_read <= ~input_read;
            if (fill_transfer && !input_write)
                input_full[0] <= 1'b1;
            else if (input_pop && !input_read)
                input_full[0] <= 1'b0;
            if (fill_transfer && input_write)
                input_full[1] <= 1'b1;
            else if (input_pop && input_read)
                input_full[1] <= 1'b0;
        end
    end

    wire        word_valid;
    wire [63:0] word_data;
    wire [1:0]  word_kind;
    wire        word_mark;

    assign word_valid = input_read ? input_full[1] : input_full[0];
    assign word_data = input_read ? input_data1 : input_data0;
    assign {word_mark, word_kind} = input_read ? input_tag1 : input_tag0;

    // Seek the stream after reset
    reg  [1:0]  mode;
    reg  [3:0]  motion_line;
    reg  [4:0]  motion_ring;
    reg  [3:0]  disparity_line;
    reg  [4:0]  disparity_ring;
    wire        seeking_mark;
    wire        columns_in;
    wire        running;

    assign seeking_mark = (mode == MODE_MARK) & ~word_mark;
    assign columns_in = (motion_ring == 5'd16) & (motion_line == 4'd0) & (disparity_ring == 5'd16) & (disparity_line == 4'd0);
    assign running = (mode == MODE_RUN) | ((mode == MODE_COLUMNS) & columns_in);

    // Route each word
    wire        motion_room;
    wire        disparity_room;
    wire        row_room;
    wire        motion_push;
    wire        disparity_push;
    wire        row_push;

    assign motion_push = word_valid & ~seeking_mark & (word_kind == 2'd1) & motion_room;
    assign disparity_push = word_valid & ~seeking_mark & (word_kind == 2'd2) & disparity_room;
    assign row_push = word_valid & ~seeking_mark & (word_kind == 2'd0) & running & row_room;
    assign input_pop = word_valid & (seeking_mark | (word_kind == 2'd3) | ((word_kind == 2'd0) & ~running)
                                     | motion_push | disparity_push | row_push);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_MARK;
            motion_line <= 4'd0;
            motion_ring <= 5'd0;
            disparity_line <= 4'd0;
            disparity_ring <= 5'd0;
        end else begin
            if (mode == MODE_MARK && word_valid && word_mark)
                mode <= MODE_COLUMNS;
            else if (mode == MODE_COLUMNS && columns_in)
                mode <= MODE_RUN;
            if (motion_push) begin
                motion_line <= motion_line + 4'd1;
                if (motion_line == 4'd15)
                    motion_ring <= motion_ring + 5'd1;
            end
            if (disparity_push) begin
                disparity_line <= disparity_line + 4'd1;
                if (disparity_line == 4'd15)
                    disparity_ring <= disparity_ring + 5'd1;
            end
        end
    end

    // Queue window words
    // Four line pairs are held per window, because slots 0 to 15 of every block read
    // and the stream must be absorbed for those 16 cycles to keep a block every 48 cycles.
    localparam integer ENTRIES = 4;
    localparam integer LAST = ENTRIES - 1;
    localparam [1:0] LAST_ENTRY = LAST[1:0];

    wire [1:0]  push;
    wire [3:0]  push_line [0:1];
    wire [4:0]  push_ring [0:1];
    wire [1:0]  grant;
    wire [1:0]  room;
    wire [1:0]  request;
    wire [4:0]  head_slot [0:1];
    wire [2:0]  head_pair [0:1];
    wire [63:0] head_even [0:1];
    wire [63:0] head_odd [0:1];
    wire [5:0]  ahead [0:1];

    assign push = {disparity_push, motion_push};
    assign push_line[0] = motion_line;
    assign push_line[1] = disparity_line;
    assign push_ring[0] = motion_ring;
    assign push_ring[1] = disparity_ring;
    assign grant = {disparity_fill_grant, motion_fill_grant};

    genvar window;
    genvar entry;

    generate
        for (window = 0; window < 2; window = window + 1) begin : g_window
            reg  [1:0]  write_entry;
            reg  [1:0]  read_entry;
            reg  [5:0]  credit;
            reg  [5:0]  columns_ahead;
            wire [ENTRIES-1:0] full;
            wire [4:0]  slots [0:ENTRIES-1];
            wire [2:0]  pairs [0:ENTRIES-1];
            wire [63:0] evens [0:ENTRIES-1];
            wire [63:0] odds [0:ENTRIES-1];
            wire        column_done;

            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
                reg  [63:0] even_data;
                reg  [63:0] odd_data;
                reg  [4:0]  slot;
                reg  [2:0]  pair;
                reg         loaded;
                wire        even_clock;
                wire        odd_clock;
                wire        load;

                assign load = push[window] & (write_entry == entry);
                assign full[entry] = loaded;
                assign slots[entry] = slot;
                assign pairs[entry] = pair;
                assign evens[entry] = even_data;
                assign odds[entry] = odd_data;

                clock_gate u_even_gate (
                    .clk(clk),
                    .enable(load & ~push_line[window][0]),
                    .test_enable(scan_en),
                    .gated_clock(even_clock)
                );

                clock_gate u_odd_gate (
                    .clk(clk),
                    .enable(load & push_line[window][0]),
                    .test_enable(scan_en),
                    .gated_clock(odd_clock)
                );

                always @(posedge even_clock) begin
                    even_data <= word_data;
                    slot <= push_ring[window];
                    pair <= push_line[window][3:1];
                end

                always @(posedge odd_clock) begin
                    odd_data <= word_data;
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        loaded <= 1'b0;
                    else if (load && push_line[window][0])
                        loaded <= 1'b1;
                    else if (grant[window] && read_entry == entry)
                        loaded <= 1'b0;
                end
            end

            // Take a word into the entry that leaves at this edge
            assign room[window] = ~full[write_entry] | (grant[window] & (read_entry == write_entry));
            assign request[window] = full[read_entry] & (credit != 6'd0);
            assign head_slot[window] = slots[read_entry];
            assign head_pair[window] = pairs[read_entry];
            assign head_even[window] = evens[read_entry];
            assign head_odd[window] = odds[read_entry];
            assign column_done = grant[window] & (head_pair[window] == 3'd7);
            assign ahead[window] = columns_ahead;

            // Count columns against blocks
            // Start the credit at 17, because column J may be written once block J - 17 has done its reads.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_entry <= 2'd0;
                    read_entry <= 2'd0;
                    credit <= 6'd17;
                    columns_ahead <= 6'd0;
                end else begin
                    if (push[window] && push_line[window][0])
                        write_entry <= (write_entry == LAST_ENTRY) ? 2'd0 : write_entry + 2'd1;
                    if (grant[window])
                        read_entry <= (read_entry == LAST_ENTRY) ? 2'd0 : read_entry + 2'd1;
                    credit <= credit + {5'd0, block_done} - {5'd0, column_done};
                    columns_ahead <= columns_ahead + {5'd0, column_done} - {5'd0, block_start};
                end
            end
        end
    endgenerate

    assign motion_room = room[0];
    assign disparity_room = room[1];
    assign motion_fill_request = request[0];
    assign motion_fill_slot = head_slot[0];
    assign motion_fill_pair = head_pair[0];
    assign motion_fill_data_even = head_even[0];
    assign motion_fill_data_odd = head_odd[0];
    assign disparity_fill_request = request[1];
    assign disparity_fill_slot = head_slot[1];
    assign disparity_fill_pair = head_pair[1];
    assign disparity_fill_data_even = head_even[1];
    assign disparity_fill_data_odd = head_odd[1];

    // Store current-block rows, one bank a block
    reg  [2:0]  row_index;
    reg         row_bank;
    reg         done_bank;
    reg  [1:0]  bank_busy;
    reg  [1:0]  banks_ready;
    reg  [6:0]  next_column;
    wire [63:0] block_rows [0:15];
    wire [5:0]  columns_needed;

    assign row_room = (row_index != 3'd0) | ~bank_busy[row_bank];

    genvar row;

    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            reg  [63:0] data;
            wire        row_clock;

            clock_gate u_row_gate (
                .clk(clk),
                .enable(row_push & ({row_bank, row_index} == row)),
                .test_enable(scan_en),
                .gated_clock(row_clock)
            );

            always @(posedge row_clock) begin
                data <= word_data;
            end

            assign block_rows[row] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= 3'd0;
            row_bank <= 1'b0;
            done_bank <= 1'b0;
            bank_busy <= 2'b00;
            banks_ready <= 2'd0;
            next_column <= 7'd0;
        end else begin
            if (row_push) begin
                row_index <= row_index + 3'd1;
                if (row_index == 3'd7)
                    row_bank <= ~row_bank;
            end
            if (row_push && row_index == 3'd0)
                bank_busy[row_bank] <= 1'b1;
            if (block_done) begin
                bank_busy[done_bank] <= 1'b0;
                done_bank <= ~done_bank;
            end
            banks_ready <= banks_ready + {1'b0, row_push && row_index == 3'd7} - {1'b0, block_start};
            if (block_start)
                next_column <= (next_column == 7'd79) ? 7'd0 : next_column + 7'd1;
        end
    end

    always @(posedge clk) begin
        current_data <= block_rows[current_row];
    end

    // Report a block that may start
    assign columns_needed = (next_column > 7'd64) ? 6'd16 - {2'b00, next_column[3:0]} : 6'd16;
    assign block_ready = (banks_ready != 2'd0) & (ahead[0] >= columns_needed) & (ahead[1] >= columns_needed);

endmodule
