// Depth-aided view-and-time interpolator
module frc_interp (
    // South
    input  wire        clk_core,
    input  wire        clk_reg,
    input  wire        rst_core_n,
    input  wire        rst_reg_n,
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // West
    input  wire        fill_valid,
    output wire        fill_ready,
    input  wire [63:0] fill_data,
    input  wire [7:0]  fill_tag,
    input  wire        tvec_valid,
    output wire        tvec_ready,
    input  wire [31:0] tvec_data,
    output wire        fvec_valid,
    input  wire        fvec_ready,
    output wire [31:0] fvec_data,

    // Notch, lower inner edge
    output wire        ref_req_valid,
    input  wire        ref_req_ready,
    output wire [23:0] ref_req_prior_addr,
    output wire [23:0] ref_req_current_addr,

    // Notch, left inner edge
    input  wire        ref_rsp_valid,
    input  wire [63:0] ref_rsp_data,

    // East, below the notch
    output wire        pix_valid,
    input  wire        pix_ready,
    output wire [31:0] pix_data,
    output wire        pix_frame_start,
    output wire        pix_line_end
);

    localparam TAPS = 3;

    // Resets
    wire        core_reset_n;
    wire        register_reset_n;

    // Window fill and candidate generator
    wire        fill_starved;
    wire        block_ready;
    wire        block_start;
    wire        block_done;
    wire [3:0]  current_row;
    wire [63:0] current_data;
    wire        config_loaded;
    wire [11:0] check_config;
    wire        slot_valid;
    wire [5:0]  slot_number;
    wire [2:0]  slot_row;
    wire [4:0]  slot_ring;
    wire        row_estimated;
    wire        row_checked;
    wire        row_released;
    wire [31:0] block_count;
    wire [31:0] work_cycles;
    wire [31:0] held_cycles;
    wire [7:0]  frame_count;

    // Motion engine
    wire        motion_fill_request;
    wire [4:0]  motion_fill_slot;
    wire [2:0]  motion_fill_pair;
    wire [63:0] motion_fill_data_even;
    wire [63:0] motion_fill_data_odd;
    wire        motion_fill_grant;
    wire        motion_slot_read;
    wire [2:0]  motion_slot_candidate;
    wire [4:0]  motion_slot_word;
    wire [3:0]  motion_slot_shift;
    wire [3:0]  motion_slot_y;
    wire        motion_winner_valid;
    wire [7:0]  motion_winner_x;
    wire [3:0]  motion_winner_y;

    // Disparity engine
    wire        disparity_fill_request;
    wire [4:0]  disparity_fill_slot;
    wire [2:0]  disparity_fill_pair;
    wire [63:0] disparity_fill_data_even;
    wire [63:0] disparity_fill_data_odd;
    wire        disparity_fill_grant;
    wire        disparity_slot_read;
    wire [2:0]  disparity_slot_candidate;
    wire [4:0]  disparity_slot_word;
    wire [3:0]  disparity_slot_shift;
    wire [3:0]  disparity_slot_y;
    wire        disparity_winner_valid;
    wire [7:0]  disparity_winner_x;
    wire [3:0]  disparity_winner_y;

    // Window macros
    wire        motion_window0_request;
    wire        motion_window0_write;
    wire [7:0]  motion_window0_address;
    wire [63:0] motion_window0_write_data;
    wire [63:0] motion_window0_read_data;
    wire        motion_window1_request;
    wire        motion_window1_write;
    wire [7:0]  motion_window1_address;
    wire [63:0] motion_window1_write_data;
    wire [63:0] motion_window1_read_data;
    wire        disparity_window0_request;
    wire        disparity_window0_write;
    wire [7:0]  disparity_window0_address;
    wire [63:0] disparity_window0_write_data;
    wire [63:0] disparity_window0_read_data;
    wire        disparity_window1_request;
    wire        disparity_window1_write;
    wire [7:0]  disparity_window1_address;
    wire [63:0] disparity_window1_write_data;
    wire [63:0] disparity_window1_read_data;

    // Vector row macros
    wire        vector_row0_request;
    wire        vector_row0_write;
    wire [7:0]  vector_row0_address;
    wire [63:0] vector_row0_write_data;
    wire [63:0] vector_row0_read_data;
    wire        vector_row1_request;
    wire        vector_row1_write;
    wire [7:0]  vector_row1_address;
    wire [63:0] vector_row1_write_data;
    wire [63:0] vector_row1_read_data;
    wire [1:0]  check_vr_request;
    wire [7:0]  check_vr_address0;
    wire [7:0]  check_vr_address1;
    wire [1:0]  check_vr_grant;

    // Checked-vector macros
    wire        checked0_request;
    wire        checked0_write;
    wire [7:0]  checked0_address;
    wire [63:0] checked0_write_data;
    wire [63:0] checked0_read_data;
    wire        checked1_request;
    wire        checked1_write;
    wire [7:0]  checked1_address;
    wire [63:0] checked1_write_data;
    wire [63:0] checked1_read_data;
    wire [1:0]  check_cv_request;
    wire [7:0]  check_cv_address;
    wire [63:0] check_cv_data;
    wire [1:0]  check_cv_grant;

    // Register side
    wire [11:0] check_value;
    wire        check_written;
    wire        core_loaded;
    wire        transfer_busy;
    wire [31:0] snapshot_block_count;
    wire [31:0] snapshot_work_cycles;
    wire [31:0] snapshot_held_cycles;
    wire [7:0]  snapshot_frame_count;

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // Resets
    reset_sync u_core_reset_sync (
        .clk(clk_core),
        .reset_pin_n(rst_core_n),
        .scan_mode(scan_mode),
        .reset_n(core_reset_n)
    );

    reset_sync u_reg_reset_sync (
        .clk(clk_reg),
        .reset_pin_n(rst_reg_n),
        .scan_mode(scan_mode),
        .reset_n(register_reset_n)
    );

    // Window fill
    window_fill u_window_fill (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_data(fill_data),
        .fill_tag(fill_tag),
        .fill_starved(fill_starved),
        .block_ready(block_ready),
        .block_start(block_start),
        .block_done(block_done),
        .current_row(current_row),
        .current_data(current_data),
        .motion_fill_request(motion_fill_request),
        .motion_fill_slot(motion_fill_slot),
        .motion_fill_pair(motion_fill_pair),
        .motion_fill_data_even(motion_fill_data_even),
        .motion_fill_data_odd(motion_fill_data_odd),
        .motion_fill_grant(motion_fill_grant),
        .disparity_fill_request(disparity_fill_request),
        .disparity_fill_slot(disparity_fill_slot),
        .disparity_fill_pair(disparity_fill_pair),
        .disparity_fill_data_even(disparity_fill_data_even),
        .disparity_fill_data_odd(disparity_fill_data_odd),
        .disparity_fill_grant(disparity_fill_grant)
    );

    // Candidate generator
    candidate_gen #(
        .TAPS(TAPS)
    ) u_candidate_gen (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .tvec_valid(tvec_valid),
        .tvec_ready(tvec_ready),
        .tvec_data(tvec_data),
        .config_loaded(config_loaded),
        .block_ready(block_ready),
        .fill_starved(fill_starved),
        .block_start(block_start),
        .block_done(block_done),
        .current_row(current_row),
        .slot_valid(slot_valid),
        .slot_number(slot_number),
        .slot_row(slot_row),
        .slot_ring(slot_ring),
        .motion_slot_read(motion_slot_read),
        .motion_slot_candidate(motion_slot_candidate),
        .motion_slot_word(motion_slot_word),
        .motion_slot_shift(motion_slot_shift),
        .motion_slot_y(motion_slot_y),
        .disparity_slot_read(disparity_slot_read),
        .disparity_slot_candidate(disparity_slot_candidate),
        .disparity_slot_word(disparity_slot_word),
        .disparity_slot_shift(disparity_slot_shift),
        .disparity_slot_y(disparity_slot_y),
        .motion_winner_valid(motion_winner_valid),
        .motion_winner_x(motion_winner_x),
        .motion_winner_y(motion_winner_y),
        .disparity_winner_valid(disparity_winner_valid),
        .disparity_winner_x(disparity_winner_x),
        .disparity_winner_y(disparity_winner_y),
        .vector_row0_request(vector_row0_request),
        .vector_row0_write(vector_row0_write),
        .vector_row0_address(vector_row0_address),
        .vector_row0_write_data(vector_row0_write_data),
        .vector_row0_read_data(vector_row0_read_data),
        .vector_row1_request(vector_row1_request),
        .vector_row1_write(vector_row1_write),
        .vector_row1_address(vector_row1_address),
        .vector_row1_write_data(vector_row1_write_data),
        .vector_row1_read_data(vector_row1_read_data),
        .check_vr_request(check_vr_request),
        .check_vr_address0(check_vr_address0),
        .check_vr_address1(check_vr_address1),
        .check_vr_grant(check_vr_grant),
        .row_estimated(row_estimated),
        .row_checked(row_checked),
        .block_count(block_count),
        .work_cycles(work_cycles),
        .held_cycles(held_cycles),
        .frame_count(frame_count)
    );

    // Motion engine and its window
    sad_engine #(
        .TAPS(TAPS)
    ) u_motion_engine (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .slot_valid(slot_valid),
        .slot_number(slot_number),
        .slot_row(slot_row),
        .slot_ring(slot_ring),
        .slot_read(motion_slot_read),
        .slot_candidate(motion_slot_candidate),
        .slot_word(motion_slot_word),
        .slot_shift(motion_slot_shift),
        .slot_y(motion_slot_y),
        .current_data(current_data),
        .fill_request(motion_fill_request),
        .fill_slot(motion_fill_slot),
        .fill_pair(motion_fill_pair),
        .fill_data_even(motion_fill_data_even),
        .fill_data_odd(motion_fill_data_odd),
        .fill_grant(motion_fill_grant),
        .window0_request(motion_window0_request),
        .window0_write(motion_window0_write),
        .window0_address(motion_window0_address),
        .window0_write_data(motion_window0_write_data),
        .window0_read_data(motion_window0_read_data),
        .window1_request(motion_window1_request),
        .window1_write(motion_window1_write),
        .window1_address(motion_window1_address),
        .window1_write_data(motion_window1_write_data),
        .window1_read_data(motion_window1_read_data),
        .winner_valid(motion_winner_valid),
        .winner_x(motion_winner_x),
        .winner_y(motion_winner_y)
    );

    sram_256x64 u_motion_window_0 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(motion_window0_request),
        .write(motion_window0_write),
        .address(motion_window0_address),
        .write_data(motion_window0_write_data),
        .read_data(motion_window0_read_data)
    );

    sram_256x64 u_motion_window_1 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(motion_window1_request),
        .write(motion_window1_write),
        .address(motion_window1_address),
        .write_data(motion_window1_write_data),
        .read_data(motion_window1_read_data)
    );

    // Disparity engine and its window
    sad_engine #(
        .TAPS(TAPS)
    ) u_disparity_engine (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .slot_valid(slot_valid),
        .slot_number(slot_number),
        .slot_row(slot_row),
        .slot_ring(slot_ring),
        .slot_read(disparity_slot_read),
        .slot_candidate(disparity_slot_candidate),
        .slot_word(disparity_slot_word),
        .slot_shift(disparity_slot_shift),
        .slot_y(disparity_slot_y),
        .current_data(current_data),
        .fill_request(disparity_fill_request),
        .fill_slot(disparity_fill_slot),
        .fill_pair(disparity_fill_pair),
        .fill_data_even(disparity_fill_data_even),
        .fill_data_odd(disparity_fill_data_odd),
        .fill_grant(disparity_fill_grant),
        .window0_request(disparity_window0_request),
        .window0_write(disparity_window0_write),
        .window0_address(disparity_window0_address),
        .window0_write_data(disparity_window0_write_data),
        .window0_read_data(disparity_window0_read_data),
        .window1_request(disparity_window1_request),
        .window1_write(disparity_window1_write),
        .window1_address(disparity_window1_address),
        .window1_write_data(disparity_window1_write_data),
        .window1_read_data(disparity_window1_read_data),
        .winner_valid(disparity_winner_valid),
        .winner_x(disparity_winner_x),
        .winner_y(disparity_winner_y)
    );

    sram_256x64 u_disparity_window_0 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(disparity_window0_request),
        .write(disparity_window0_write),
        .address(disparity_window0_address),
        .write_data(disparity_window0_write_data),
        .read_data(disparity_window0_read_data)
    );

    sram_256x64 u_disparity_window_1 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(disparity_window1_request),
        .write(disparity_window1_write),
        .address(disparity_window1_address),
        .write_data(disparity_window1_write_data),
        .read_data(disparity_window1_read_data)
    );

    // Vector row buffers
    // Only the word bits that the units write are registered at the macros.
    // A vector row word is 36 bits, and bit 31 of a checked word is reserved.
    localparam VECTOR_ROW_BITS = 36;
    localparam CHECKED_BITS = 31;

    sram_256x64 #(.DATA_BITS(VECTOR_ROW_BITS)) u_vector_row_0 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(vector_row0_request),
        .write(vector_row0_write),
        .address(vector_row0_address),
        .write_data(vector_row0_write_data),
        .read_data(vector_row0_read_data)
    );

    sram_256x64 #(.DATA_BITS(VECTOR_ROW_BITS)) u_vector_row_1 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(vector_row1_request),
        .write(vector_row1_write),
        .address(vector_row1_address),
        .write_data(vector_row1_write_data),
        .read_data(vector_row1_read_data)
    );

    // Cross-check
    cross_check u_cross_check (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .check_config(check_config),
        .row_estimated(row_estimated),
        .row_checked(row_checked),
        .row_released(row_released),
        .check_vr_request(check_vr_request),
        .check_vr_address0(check_vr_address0),
        .check_vr_address1(check_vr_address1),
        .check_vr_grant(check_vr_grant),
        .vector_row0_read_data(vector_row0_read_data),
        .vector_row1_read_data(vector_row1_read_data),
        .check_cv_request(check_cv_request),
        .check_cv_address(check_cv_address),
        .check_cv_data(check_cv_data),
        .check_cv_grant(check_cv_grant),
        .fvec_valid(fvec_valid),
        .fvec_ready(fvec_ready),
        .fvec_data(fvec_data)
    );

    // Checked-vector buffers
    sram_256x64 #(.DATA_BITS(CHECKED_BITS)) u_checked_vector_0 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(checked0_request),
        .write(checked0_write),
        .address(checked0_address),
        .write_data(checked0_write_data),
        .read_data(checked0_read_data)
    );

    sram_256x64 #(.DATA_BITS(CHECKED_BITS)) u_checked_vector_1 (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .request(checked1_request),
        .write(checked1_write),
        .address(checked1_address),
        .write_data(checked1_write_data),
        .read_data(checked1_read_data)
    );

    // Compensator
    compensator u_compensator (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .row_checked(row_checked),
        .row_released(row_released),
        .check_cv_request(check_cv_request),
        .check_cv_address(check_cv_address),
        .check_cv_data(check_cv_data),
        .check_cv_grant(check_cv_grant),
        .checked0_request(checked0_request),
        .checked0_write(checked0_write),
        .checked0_address(checked0_address),
        .checked0_write_data(checked0_write_data),
        .checked0_read_data(checked0_read_data),
        .checked1_request(checked1_request),
        .checked1_write(checked1_write),
        .checked1_address(checked1_address),
        .checked1_write_data(checked1_write_data),
        .checked1_read_data(checked1_read_data),
        .ref_req_valid(ref_req_valid),
        .ref_req_ready(ref_req_ready),
        .ref_req_prior_addr(ref_req_prior_addr),
        .ref_req_current_addr(ref_req_current_addr),
        .ref_rsp_valid(ref_rsp_valid),
        .ref_rsp_data(ref_rsp_data),
        .pix_valid(pix_valid),
        .pix_ready(pix_ready),
        .pix_data(pix_data),
        .pix_frame_start(pix_frame_start),
        .pix_line_end(pix_line_end)
    );

    // Register file and crossings
    reg_file u_reg_file (
        .clk(clk_reg),
        .rst_n(register_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .check_value(check_value),
        .check_written(check_written),
        .core_loaded(core_loaded),
        .transfer_busy(transfer_busy),
        .snapshot_block_count(snapshot_block_count),
        .snapshot_work_cycles(snapshot_work_cycles),
        .snapshot_held_cycles(snapshot_held_cycles),
        .snapshot_frame_count(snapshot_frame_count)
    );

    handshake_sync u_handshake_sync (
        .clk_reg(clk_reg),
        .rst_reg_n(register_reset_n),
        .check_value(check_value),
        .check_written(check_written),
        .core_loaded(core_loaded),
        .transfer_busy(transfer_busy),
        .snapshot_block_count(snapshot_block_count),
        .snapshot_work_cycles(snapshot_work_cycles),
        .snapshot_held_cycles(snapshot_held_cycles),
        .snapshot_frame_count(snapshot_frame_count),
        .clk_core(clk_core),
        .rst_core_n(core_reset_n),
        .scan_en(scan_en),
        .block_count(block_count),
        .work_cycles(work_cycles),
        .held_cycles(held_cycles),
        .frame_count(frame_count),
        .config_loaded(config_loaded),
        .check_config(check_config)
    );

endmodule
