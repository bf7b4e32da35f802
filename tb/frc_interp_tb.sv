// frc_interp top-level testbench
`timescale 1ns/1ps

module frc_interp_tb;

  localparam int BLOCK_COLUMNS = 80;
  localparam int BLOCKS_PER_ROW_PAIR = 160;
  localparam int BLOCKS_PER_PAIR = 7200;
  localparam int PAIRS_PER_LINE = 640;
  localparam int PAIRS_PER_EYE = 10240;
  localparam int PAIRS_PER_EYE_ROW = 20480;
  localparam int DATA_WORDS = 65536;
  localparam int HEADER_WORDS = 144;
  localparam int OBJECT_BASE = 16;
  localparam int SOURCE_BASE = 80;
  localparam int OUTPUT_BASE = 112;
  localparam int TYPED_VECTOR_BASE = 32768;
  localparam int MAX_SEGMENTS = 4;
  localparam int MAX_OBJECTS = 8;
  localparam int QUEUE_SIZE = 8192;
  localparam logic [31:0] MAGIC = 32'h46524354;
  localparam logic [31:0] ID_VALUE = 32'h46524331;
  localparam logic [31:0] CHECK_RESET = 32'h00000221;
  localparam real REG_HALF = 10.0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CHECK = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BLOCK_COUNT = 8'h03;
  localparam logic [7:0] REG_WORK_CYCLES = 8'h04;
  localparam logic [7:0] REG_HELD_CYCLES = 8'h05;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [63:0] fill_data = '0;
  logic [7:0] fill_tag = '0;
  logic tvec_valid = 1'b0;
  logic tvec_ready;
  logic [31:0] tvec_data = '0;
  logic fvec_valid;
  logic fvec_ready = 1'b0;
  logic [31:0] fvec_data;
  logic ref_req_valid;
  logic ref_req_ready = 1'b0;
  logic [23:0] ref_req_prior_addr;
  logic [23:0] ref_req_current_addr;
  logic ref_rsp_valid = 1'b0;
  logic [63:0] ref_rsp_data = '0;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic [31:0] pix_data;
  logic pix_frame_start;
  logic pix_line_end;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  frc_interp dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .tvec_valid(tvec_valid),
    .tvec_ready(tvec_ready),
    .tvec_data(tvec_data),
    .fvec_valid(fvec_valid),
    .fvec_ready(fvec_ready),
    .fvec_data(fvec_data),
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
    .pix_line_end(pix_line_end),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string rule = "base";
  int seed = 1;
  real period_ns = 7.518;
  real core_half = 3.759;
  logic [31:0] data [0:DATA_WORDS-1];
  int cycle_limit = 0;
  int error_count = 0;
  longint cycle = 0;

  // Scene
  int object_count = 0;
  int object_x0 [MAX_OBJECTS];
  int object_y0 [MAX_OBJECTS];
  int object_vx [MAX_OBJECTS];
  int object_vy [MAX_OBJECTS];
  int object_width [MAX_OBJECTS];
  int object_height [MAX_OBJECTS];
  int object_dx [MAX_OBJECTS];
  logic [31:0] object_seed [MAX_OBJECTS];
  int origin_x [32][MAX_OBJECTS];
  int origin_y [32][MAX_OBJECTS];
  int object_base [MAX_OBJECTS];
  int object_spread [MAX_OBJECTS];
  int object_grain [MAX_OBJECTS];
  logic [31:0] object_formula [MAX_OBJECTS];

  // Segments
  int source_count = 0;
  int source_frame [MAX_SEGMENTS];
  int source_start [MAX_SEGMENTS];
  int source_end [MAX_SEGMENTS];
  logic [31:0] source_flags [MAX_SEGMENTS];
  int source_tvec [MAX_SEGMENTS];
  int source_output [MAX_SEGMENTS];
  bit source_prologue_sent [MAX_SEGMENTS];
  int output_count = 0;
  int output_frame [MAX_SEGMENTS];
  logic [31:0] output_config [MAX_SEGMENTS];
  int output_rows [MAX_SEGMENTS];
  int output_fvec [MAX_SEGMENTS];
  logic [31:0] output_checksum [MAX_SEGMENTS];
  logic [31:0] test_value [6];

  // Typed cases
  bit typed_case = 1'b0;
  logic [31:0] typed_pixel [longint];
  int typed_total = 0;
  int typed_seen = 0;

  // Stream behaviour
  int fill_gap_percent = 0;
  int tvec_gap_percent = 0;
  int pix_ready_percent = 100;
  int fvec_ready_percent = 100;
  int req_ready_percent = 100;
  int ready_burst = 1;
  bit extra_fill_words = 1'b0;
  bit sources_on = 1'b0;
  bit background_registers = 1'b0;
  int pause_tvec_block = -1;
  int pause_fill_column = -1;
  int hold_fvec_index = -1;
  longint tvec_release_cycle = -1;
  longint fvec_release_cycle = -1;
  logic [31:0] random_state [8];

  // Fails the run with a message
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $time, cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // Hash and pictures
  function automatic logic [31:0] hash3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Object origins for each half-frame time and eye
  function automatic int time_slot(input int t2, input int eye);
    return ((t2 + 8) & 15) * 2 + eye;
  endfunction

  function automatic void fill_origins();
    int slot;
    for (int t2 = -8; t2 < 8; t2++)
      for (int eye = 0; eye < 2; eye++) begin
        slot = time_slot(t2, eye);
        for (int k = 0; k < object_count; k++) begin
          origin_x[slot][k] = object_x0[k] + ((object_vx[k] * t2) >>> 1) + object_dx[k] * eye;
          origin_y[slot][k] = object_y0[k] + ((object_vy[k] * t2) >>> 1);
        end
      end
  endfunction

  // Topmost object at a point, the background being object 0
  function automatic int owner_at(input int slot, input int x, input int y);
    int index;
    index = 0;
    for (int k = 1; k < object_count; k++)
      if ($unsigned(x - origin_x[slot][k]) < $unsigned(object_width[k]) && $unsigned(y - origin_y[slot][k]) < $unsigned(object_height[k]))
        index = k;
    return index;
  endfunction

  function automatic int texture(input int slot, input int index, input int x, input int y, input int channel);
    logic [31:0] h;
    logic [31:0] f;
    int u;
    int v;
    f = object_formula[index];
    if (f[31]) begin
      u = x - origin_x[slot][index];
      v = y - origin_y[slot][index];
      return (object_base[index] + int'(f[7:0]) * (u >>> f[11:8]) + int'(f[23:16]) * (v >>> f[15:12])
              + int'(f[27:24]) * u * u + 64 * channel) & 255;
    end
    h = hash3((x - origin_x[slot][index]) >>> object_grain[index], (y - origin_y[slot][index]) >>> object_grain[index],
              object_seed[index] * 4 + channel);
    return (object_base[index] + int'((h >> 8) & object_spread[index])) & 255;
  endfunction

  function automatic int pixel_value(input int t2, input int eye, input int x, input int y, input int channel);
    int slot;
    slot = time_slot(t2, eye);
    return texture(slot, owner_at(slot, x, y), x, y, channel);
  endfunction

  function automatic logic [63:0] estimation_word(input int t, input int eye, input int x0, input int line);
    logic [63:0] word;
    int y;
    y = line < 0 ? 0 : (line > 359 ? 359 : line);
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = 8'(pixel_value(2 * t, eye, 2 * (x0 + i), 2 * y, 0));
    return word;
  endfunction

  // Odd x takes luma x, x + 1 and the chroma of the pair holding x
  function automatic logic [31:0] reference_pair(input int t2, input int eye, input int x, input int y);
    logic [31:0] pair;
    int slot;
    int chroma_x;
    int first;
    int chroma_owner;
    slot = time_slot(t2, eye);
    chroma_x = 2 * (x >> 1);
    first = owner_at(slot, x, y);
    chroma_owner = chroma_x == x ? first : owner_at(slot, chroma_x, y);
    pair[7:0] = 8'(texture(slot, first, x, y, 0));
    pair[15:8] = 8'(texture(slot, chroma_owner, chroma_x, y, 1));
    pair[23:16] = 8'(texture(slot, owner_at(slot, x + 1, y), x + 1, y, 0));
    pair[31:24] = 8'(texture(slot, chroma_owner, chroma_x, y, 2));
    return pair;
  endfunction

  // Random numbers
  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // Expand vector runs (first block, last block, word) and index the typed pixels
  function automatic void load_typed_outputs();
    int base;
    int first;
    int last;
    int eye;
    int line;
    int x;
    longint index;
    for (int o = 0; o < output_count; o++) begin
      base = output_fvec[o];
      output_fvec[o] = TYPED_VECTOR_BASE + o * BLOCKS_PER_PAIR;
      for (int k = 0; k < output_rows[o] * BLOCKS_PER_ROW_PAIR; k++)
        data[output_fvec[o] + k] = 32'hFFFFFFFF;
      for (int i = 0; i < int'(data[OUTPUT_BASE + 8 * o + 7]); i++) begin
        first = int'(data[base + 3 * i]);
        last = int'(data[base + 3 * i + 1]);
        for (int k = first; k <= last; k++)
          data[output_fvec[o] + k] = data[base + 3 * i + 2];
      end
      for (int k = 0; k < output_rows[o] * BLOCKS_PER_ROW_PAIR; k++)
        if (data[output_fvec[o] + k] === 32'hFFFFFFFF)
          fail($sformatf("typed case: no vector for block %0d", k));
      base = int'(data[OUTPUT_BASE + 8 * o + 5]);
      for (int i = 0; i < int'(data[OUTPUT_BASE + 8 * o + 6]); i++) begin
        eye = int'(data[base + 4 * i]);
        line = int'(data[base + 4 * i + 1]);
        x = int'(data[base + 4 * i + 2]);
        index = longint'(line / 16) * PAIRS_PER_EYE_ROW + eye * PAIRS_PER_EYE + (line % 16) * PAIRS_PER_LINE + x / 2;
        typed_pixel[(longint'(o) << 32) + index] = data[base + 4 * i + 3];
        typed_total++;
      end
    end
    $display("typed case: %0d vector runs, %0d typed pixel pairs", data[OUTPUT_BASE + 7], typed_total);
  endfunction

  // Load the case file
  task automatic load_case();
    string path;
    int words;
    path = {rule == "eco" ? "tests/cases/eco/" : "tests/cases/", test_name, ".hex"};
    for (int i = 0; i < HEADER_WORDS; i++)
      data[i] = '0;
    $readmemh(path, data);
    if (data[0] !== MAGIC) begin
      fail({"cannot read ", path});
      $finish;
    end
    object_count = int'(data[2]);
    source_count = int'(data[3]);
    output_count = int'(data[4]);
    cycle_limit = int'(data[8]);
    for (int i = 0; i < 6; i++)
      test_value[i] = data[10 + i];
    for (int k = 0; k < object_count; k++) begin
      object_x0[k] = int'(data[OBJECT_BASE + 8 * k]);
      object_y0[k] = int'(data[OBJECT_BASE + 8 * k + 1]);
      object_vx[k] = int'($signed(data[OBJECT_BASE + 8 * k + 2][15:0]));
      object_vy[k] = int'($signed(data[OBJECT_BASE + 8 * k + 2][31:16]));
      object_width[k] = int'(data[OBJECT_BASE + 8 * k + 3][15:0]);
      object_height[k] = int'(data[OBJECT_BASE + 8 * k + 3][31:16]);
      object_dx[k] = int'(data[OBJECT_BASE + 8 * k + 4]);
      object_seed[k] = data[OBJECT_BASE + 8 * k + 5];
      object_base[k] = int'(data[OBJECT_BASE + 8 * k + 6][7:0]);
      object_spread[k] = int'(data[OBJECT_BASE + 8 * k + 6][15:8]);
      object_grain[k] = int'(data[OBJECT_BASE + 8 * k + 6][23:16]);
      object_formula[k] = data[OBJECT_BASE + 8 * k + 7];
    end
    for (int s = 0; s < source_count; s++) begin
      source_frame[s] = int'(data[SOURCE_BASE + 8 * s]);
      source_start[s] = int'(data[SOURCE_BASE + 8 * s + 1]);
      source_end[s] = int'(data[SOURCE_BASE + 8 * s + 2]);
      source_flags[s] = data[SOURCE_BASE + 8 * s + 3];
      source_tvec[s] = int'(data[SOURCE_BASE + 8 * s + 4]);
      source_prologue_sent[s] = 1'b0;
      source_output[s] = -1;
    end
    for (int o = 0; o < output_count; o++) begin
      output_frame[o] = int'(data[OUTPUT_BASE + 8 * o]);
      output_config[o] = data[OUTPUT_BASE + 8 * o + 1];
      output_rows[o] = int'(data[OUTPUT_BASE + 8 * o + 2]);
      output_fvec[o] = int'(data[OUTPUT_BASE + 8 * o + 3]);
      output_checksum[o] = data[OUTPUT_BASE + 8 * o + 4];
      for (int s = 0; s < source_count; s++)
        if (source_frame[s] == output_frame[o] && source_start[s] == 0)
          source_output[s] = o;
    end
    typed_case = data[9][0];
    if (typed_case)
      load_typed_outputs();
    words = 0;
    for (int o = 0; o < output_count; o++)
      words += output_rows[o] * BLOCKS_PER_ROW_PAIR;
    fill_origins();
    $display("loaded %s: %0d objects, %0d source segments, %0d output segments, %0d expected vectors",
             path, object_count, source_count, output_count, words);
  endtask

  // Clocks
  initial begin
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(REG_HALF);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Output positions
  int fvec_segment = 0;
  int fvec_index = 0;
  int pix_segment = 0;
  int pix_index = 0;
  int req_segment = 0;
  int req_index = 0;

  // Fill source
  localparam int FILL_IDLE = 0;
  localparam int FILL_PROLOGUE = 1;
  localparam int FILL_ROWS = 2;
  localparam int FILL_COLUMN = 3;

  int fill_state = FILL_IDLE;
  int fill_segment = 0;
  int fill_block = 0;
  int fill_index = 0;
  int fill_column = 0;
  int fill_column_frame = 0;
  bit fill_junk = 1'b0;
  bit fill_started = 1'b0;
  bit fill_go = 1'b0;
  longint fill_words = 0;

  function automatic void fill_enter_segment(input int s);
    fill_segment = s;
    fill_index = 0;
    if (s >= source_count) begin
      fill_state = FILL_IDLE;
    end else if (source_start[s] == 0 && !source_prologue_sent[s]) begin
      fill_state = FILL_PROLOGUE;
      fill_column = 0;
      fill_column_frame = source_frame[s];
    end else begin
      fill_state = FILL_ROWS;
      fill_block = source_start[s];
    end
  endfunction

  function automatic void fill_next_block();
    fill_block++;
    fill_index = 0;
    if (fill_block >= source_end[fill_segment])
      fill_enter_segment(fill_segment + 1);
    else
      fill_state = FILL_ROWS;
  endfunction

  function automatic void fill_advance();
    fill_index++;
    case (fill_state)
      FILL_PROLOGUE: begin
        if (fill_index == 32) begin
          fill_index = 0;
          fill_column++;
          if (fill_column == 16) begin
            fill_state = FILL_ROWS;
            fill_block = source_start[fill_segment];
          end
        end
      end
      FILL_ROWS: begin
        if (fill_index == 8) begin
          fill_index = 0;
          if (fill_block + 16 < BLOCKS_PER_PAIR) begin
            fill_state = FILL_COLUMN;
            fill_column = fill_block + 16;
            fill_column_frame = source_frame[fill_segment];
          end else if (source_flags[fill_segment][0] && fill_segment + 1 < source_count) begin
            fill_state = FILL_COLUMN;
            fill_column = fill_block + 16 - BLOCKS_PER_PAIR;
            fill_column_frame = source_frame[fill_segment + 1];
            source_prologue_sent[fill_segment + 1] = 1'b1;
          end else begin
            fill_next_block();
          end
        end
      end
      FILL_COLUMN: begin
        if (fill_index == 32)
          fill_next_block();
      end
      default: ;
    endcase
  endfunction

  function automatic bit fill_paused();
    return pause_fill_column >= 0 && fill_state == FILL_COLUMN && fill_column == pause_fill_column && fill_index == 0;
  endfunction

  // Window column word: motion lines from the prior frame, disparity lines from the other eye
  function automatic void fill_column_word(input int frame, input int column, input int index,
                                           output logic [63:0] word, output logic [7:0] tag);
    int row;
    int eye;
    int eye_row;
    int line;
    row = column / BLOCK_COLUMNS;
    eye = row % 2;
    eye_row = row / 2;
    line = 8 * eye_row - 4 + 2 * (index / 4) + (index % 2);
    if ((index % 4) < 2) begin
      word = estimation_word(frame - 1, eye, 8 * (column % BLOCK_COLUMNS), line);
      tag = 8'd1;
    end else begin
      word = estimation_word(frame, 1 - eye, 8 * (column % BLOCK_COLUMNS), line);
      tag = 8'd2;
    end
    if (column == 0 && index == 0)
      tag[2] = 1'b1;
  endfunction

  function automatic void fill_present();
    logic [63:0] word;
    logic [7:0] tag;
    int row;
    if (fill_junk) begin
      word = {draw(0), draw(0)};
      tag = 8'd3;
    end else if (fill_state == FILL_ROWS) begin
      row = fill_block / BLOCK_COLUMNS;
      word = estimation_word(source_frame[fill_segment], row % 2, 8 * (fill_block % BLOCK_COLUMNS),
                             8 * (row / 2) + fill_index);
      tag = 8'd0;
      if (extra_fill_words && fill_started && chance(0, 1))
        tag[2] = 1'b1;
    end else begin
      fill_column_word(fill_column_frame, fill_column, fill_index, word, tag);
    end
    tag[7:3] = 5'(draw(0));
    fill_data = word;
    fill_tag = tag;
  endfunction

  // Temporal vector source
  int tvec_segment = 0;
  int tvec_block = 0;
  int tvec_index = 0;
  bit tvec_go = 1'b0;
  bit tvec_waiting = 1'b0;
  longint tvec_words = 0;

  function automatic bit tvec_available();
    if (tvec_segment >= source_count)
      return 1'b0;
    if (tvec_block == pause_tvec_block && tvec_index == 0)
      return 1'b0;
    if (source_flags[tvec_segment][1] && tvec_block == source_start[tvec_segment]
        && tvec_index == 0 && fvec_segment < source_output[tvec_segment])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] tvec_word();
    int offset;
    offset = 2 * (tvec_block - source_start[tvec_segment]) + tvec_index;
    if (source_tvec[tvec_segment] == -1)
      return formula_tvec(source_frame[tvec_segment], tvec_block, tvec_index);
    if (source_flags[tvec_segment][2])
      return typed_tvec(tvec_segment, tvec_block, tvec_index);
    return data[source_tvec[tvec_segment] + offset];
  endfunction

  // Typed temporal runs: first block, last block, temporal 1, temporal 2
  function automatic logic [31:0] typed_tvec(input int segment, input int block, input int index);
    int base;
    base = source_tvec[segment];
    for (int i = 0; i < int'(data[SOURCE_BASE + 8 * segment + 5]); i++)
      if (block >= int'(data[base + 4 * i]) && block <= int'(data[base + 4 * i + 1]))
        return data[base + 4 * i + 2 + index] | (32'(block == 0 && index == 0) << 24);
    fail($sformatf("typed case: no temporal words for block %0d", block));
    return '0;
  endfunction

  function automatic logic [31:0] formula_tvec(input int frame, input int block, input int index);
    logic [31:0] word;
    word = hash3(frame, 2 * block + index, 32'h7E57) & 32'h00FFFFFF;
    if (block == 0 && index == 0)
      word[24] = 1'b1;
    return word;
  endfunction

  function automatic void tvec_advance();
    tvec_index++;
    if (tvec_index == 2) begin
      tvec_index = 0;
      tvec_block++;
      if (tvec_block >= source_end[tvec_segment]) begin
        tvec_segment++;
        if (tvec_segment < source_count)
          tvec_block = source_start[tvec_segment];
      end
    end
  endfunction

  // Output expectations
  logic [31:0] req_checksum = '0;
  logic [31:0] expected_pixel [QUEUE_SIZE];
  logic [1:0] expected_marks [QUEUE_SIZE];
  longint first_pair_cycle = -1;
  longint last_pair_cycle = 0;
  longint pairs_seen = 0;
  bit pix_ready_always = 1'b1;
  longint last_progress = 0;
  longint independent_object = 0;
  longint independent_background = 0;
  int low_pairs = 0;
  bit previous_low = 1'b0;

  function automatic int signed_field(input logic [31:0] word, input int low, input int bits);
    logic [31:0] value;
    value = word >> low;
    value = value & ((32'd1 << bits) - 1);
    if (value[bits - 1])
      return int'(value) - (1 << bits);
    return int'(value);
  endfunction

  function automatic logic [31:0] expected_vector(input int segment, input int block);
    return data[output_fvec[segment] + block];
  endfunction

  function automatic int pair_block(input int index);
    int rest;
    rest = index % PAIRS_PER_EYE_ROW;
    return (index / PAIRS_PER_EYE_ROW) * BLOCKS_PER_ROW_PAIR + (rest / PAIRS_PER_EYE) * BLOCK_COLUMNS
           + (rest % PAIRS_PER_LINE) / 8;
  endfunction

  // Reference addresses of pair index: 0 prior, 1 current
  function automatic void pair_addresses(input int segment, input int index,
                                         output logic [23:0] prior, output logic [23:0] current,
                                         output bit prior_clamped, output bit current_clamped);
    logic [31:0] vector;
    int rest;
    int eye;
    int x;
    int y;
    int mx;
    int my;
    int px;
    int py;
    vector = expected_vector(segment, pair_block(index));
    mx = signed_field(vector, 0, 8);
    my = signed_field(vector, 8, 4);
    rest = index % PAIRS_PER_EYE_ROW;
    eye = rest / PAIRS_PER_EYE;
    x = 2 * (rest % PAIRS_PER_LINE);
    y = 16 * (index / PAIRS_PER_EYE_ROW) + (rest % PAIRS_PER_EYE) / PAIRS_PER_LINE;
    px = x + mx;
    py = y + my;
    prior_clamped = px < 0 || px > 1278 || py < 0 || py > 719;
    px = px < 0 ? 0 : (px > 1278 ? 1278 : px);
    py = py < 0 ? 0 : (py > 719 ? 719 : py);
    prior = 24'(px) | (24'(py) << 11) | (24'(eye) << 21);
    px = x - mx;
    py = y - my;
    current_clamped = px < 0 || px > 1278 || py < 0 || py > 719;
    px = px < 0 ? 0 : (px > 1278 ? 1278 : px);
    py = py < 0 ? 0 : (py > 719 ? 719 : py);
    current = 24'(px) | (24'(py) << 11) | (24'(eye) << 21);
  endfunction

  function automatic logic [31:0] memory_read(input int frame, input logic [23:0] address);
    int x;
    int y;
    x = int'(address[10:0]);
    y = int'(address[20:11]);
    if (x > 1278 || y > 719 || address[23:22] != 2'b00)
      return 32'hDEADBEEF;
    return reference_pair(2 * frame, int'(address[21]), x, y);
  endfunction

  function automatic logic [31:0] blend(input logic [31:0] prior, input logic [31:0] current,
                                        input bit prior_clamped, input bit current_clamped,
                                        input logic [1:0] occlusion);
    logic [31:0] pixel;
    for (int lane = 0; lane < 4; lane++) begin
      if (occlusion == 2'd1)
        pixel[8 * lane +: 8] = prior[8 * lane +: 8];
      else if (occlusion == 2'd2)
        pixel[8 * lane +: 8] = current[8 * lane +: 8];
      else if (prior_clamped && !current_clamped)
        pixel[8 * lane +: 8] = current[8 * lane +: 8];
      else if (current_clamped && !prior_clamped)
        pixel[8 * lane +: 8] = prior[8 * lane +: 8];
      else
        pixel[8 * lane +: 8] = 8'((9'(prior[8 * lane +: 8]) + 9'(current[8 * lane +: 8]) + 9'd1) >> 1);
    end
    return pixel;
  endfunction

  // Reference memory: answer each accepted request four edges later
  logic [63:0] response_pipe [4];
  bit response_valid_pipe [4];
  bit req_go = 1'b0;
  logic [63:0] response_now;

  function automatic void serve_request();
    logic [23:0] prior;
    logic [23:0] current;
    bit prior_clamped;
    bit current_clamped;
    logic [31:0] prior_data;
    logic [31:0] current_data;
    logic [31:0] vector;
    logic [31:0] pixel;
    logic [1:0] marks;
    int frame;
    if (req_segment >= output_count) begin
      fail($sformatf("reference request beyond the expected output (prior %06h current %06h)",
                     ref_req_prior_addr, ref_req_current_addr));
      response_now = '0;
      return;
    end
    frame = output_frame[req_segment];
    prior_data = memory_read(frame - 1, ref_req_prior_addr);
    current_data = memory_read(frame, ref_req_current_addr);
    response_now = {current_data, prior_data};
    pair_addresses(req_segment, req_index, prior, current, prior_clamped, current_clamped);
    if (ref_req_prior_addr !== prior || ref_req_current_addr !== current) begin
      fail($sformatf("request %0d of frame pair %0d: addresses %06h %06h, expected %06h %06h",
                     req_index, frame, ref_req_prior_addr, ref_req_current_addr, prior, current));
      prior_data = memory_read(frame - 1, prior);
      current_data = memory_read(frame, current);
    end
    vector = expected_vector(req_segment, pair_block(req_index));
    pixel = blend(prior_data, current_data, prior_clamped, current_clamped, vector[28:27]);
    marks = {req_index % PAIRS_PER_LINE == PAIRS_PER_LINE - 1, req_index == 0};
    expected_pixel[req_index % QUEUE_SIZE] = pixel;
    expected_marks[req_index % QUEUE_SIZE] = marks;
    req_checksum = req_checksum + hash3(hash3(req_index, pixel, 32'(prior) | (32'(marks) << 24)), 32'(current), 32'h5A5A);
    req_index++;
    if (req_index == output_rows[req_segment] * PAIRS_PER_EYE_ROW) begin
      if (typed_case)
        $display("[%0t] requests of frame pair %0d complete", $time, frame);
      else if (req_checksum !== output_checksum[req_segment])
        fail($sformatf("bench expectation checksum %08h differs from the model's %08h",
                       req_checksum, output_checksum[req_segment]));
      else
        $display("[%0t] requests of frame pair %0d complete, expectation checksum matches the model",
                 $time, frame);
      req_segment++;
      req_index = 0;
      req_checksum = '0;
    end
  endfunction

  // Independent check of the in-between picture
  // Pairs whose three positions all lie on one object are the scene at half time
  function automatic void check_in_between(input int segment, input int index, input logic [31:0] pixel);
    logic [31:0] vector;
    logic [31:0] expected;
    int k;
    int rest;
    int eye;
    int x;
    int y;
    int frame;
    int mx;
    int my;
    int subject;
    bit same;
    if (!data[5][0])
      return;
    k = int'(data[6]);
    vector = expected_vector(segment, pair_block(index));
    if (vector[11:0] == data[7][11:0])
      subject = k;
    else if (vector[11:0] == 12'h000 && object_vx[0] == 0 && object_vy[0] == 0 && object_dx[0] == 0)
      subject = 0;
    else
      return;
    mx = signed_field(vector, 0, 8);
    my = signed_field(vector, 8, 4);
    rest = index % PAIRS_PER_EYE_ROW;
    eye = rest / PAIRS_PER_EYE;
    x = 2 * (rest % PAIRS_PER_LINE);
    y = 16 * (index / PAIRS_PER_EYE_ROW) + (rest % PAIRS_PER_EYE) / PAIRS_PER_LINE;
    frame = output_frame[segment];
    if (x + mx < 0 || x + mx > 1278 || x - mx < 0 || x - mx > 1278 || y + my < 0 || y + my > 719
        || y - my < 0 || y - my > 719)
      return;
    same = 1'b1;
    for (int i = 0; i < 2; i++) begin
      same &= owner_at(time_slot(2 * frame - 1, eye), x + i, y) == subject;
      same &= owner_at(time_slot(2 * frame - 2, eye), x + mx + i, y + my) == subject;
      same &= owner_at(time_slot(2 * frame, eye), x - mx + i, y - my) == subject;
    end
    if (!same)
      return;
    expected[7:0] = 8'(pixel_value(2 * frame - 1, eye, x, y, 0));
    expected[15:8] = 8'(pixel_value(2 * frame - 1, eye, x, y, 1));
    expected[23:16] = 8'(pixel_value(2 * frame - 1, eye, x + 1, y, 0));
    expected[31:24] = 8'(pixel_value(2 * frame - 1, eye, x, y, 2));
    if (subject == 0)
      independent_background++;
    else
      independent_object++;
    if (pixel !== expected)
      fail($sformatf("in-between pair eye %0d x %0d line %0d on object %0d: %08h, scene at half time %08h",
                     eye, x, y, subject, pixel, expected));
  endfunction

  function automatic void check_typed_pixel(input int segment, input int index, input logic [31:0] pixel);
    longint key;
    key = (longint'(segment) << 32) + index;
    if (!typed_pixel.exists(key))
      return;
    typed_seen++;
    if (pixel !== typed_pixel[key])
      fail($sformatf("pixel pair %0d (eye %0d line %0d x %0d): %08h, typed %08h", index,
                     (index % PAIRS_PER_EYE_ROW) / PAIRS_PER_EYE, 16 * (index / PAIRS_PER_EYE_ROW) + (index % PAIRS_PER_EYE) / PAIRS_PER_LINE,
                     2 * (index % PAIRS_PER_LINE), pixel, typed_pixel[key]));
    else
      $display("[%0t] pixel pair %0d matches the typed value %08h", $time, index, pixel);
  endfunction

  function automatic string vector_text(input logic [31:0] word);
    return $sformatf("m(%0d,%0d) d(%0d,%0d) mark %0d low %0d dis %0d occ %0d depth %0d bit31 %0d",
                     signed_field(word, 0, 8), signed_field(word, 8, 4), signed_field(word, 12, 8),
                     signed_field(word, 20, 4), word[24], word[25], word[26], word[28:27], word[30:29], word[31]);
  endfunction

  // Ready patterns
  int ready_hold [3];
  bit ready_level [3];

  function automatic bit next_ready(input int which, input int percent);
    if (percent >= 100)
      return 1'b1;
    if (ready_hold[which] > 0) begin
      ready_hold[which]--;
      return ready_level[which];
    end
    ready_level[which] = chance(2 + which, percent);
    ready_hold[which] = int'(draw(2 + which) % ready_burst);
    return ready_level[which];
  endfunction

  // Core reset observation
  int core_release_edges = 100;
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_release_edges <= 0;
    else if (core_release_edges < 100)
      core_release_edges <= core_release_edges + 1;
  end

  function automatic bit core_quiet_required();
    return core_reset_seen && (!rst_core_n || core_release_edges < 3);
  endfunction

  function automatic void check_core_quiet(input string when);
    if (fill_ready !== 1'b0 || tvec_ready !== 1'b0 || fvec_valid !== 1'b0
        || ref_req_valid !== 1'b0 || pix_valid !== 1'b0)
      fail($sformatf("%s: fill_ready %b tvec_ready %b fvec_valid %b ref_req_valid %b pix_valid %b",
                     when, fill_ready, tvec_ready, fvec_valid, ref_req_valid, pix_valid));
  endfunction

  // Per-cycle stream work
  always @(negedge clk_core) begin
    if (core_quiet_required())
      check_core_quiet("core reset");

    // advance after the transfers of the last edge
    if (fill_go) begin
      fill_words++;
      last_progress = cycle;
      if (fill_junk)
        fill_junk = 1'b0;
      else begin
        fill_started = 1'b1;
        fill_advance();
      end
      fill_valid = 1'b0;
    end
    if (tvec_go) begin
      tvec_words++;
      last_progress = cycle;
      tvec_advance();
      tvec_valid = 1'b0;
    end

    // lift a temporal pause on its release cycle
    if (cycle == tvec_release_cycle)
      pause_tvec_block = -1;

    // present source words
    if (!fill_valid && sources_on && fill_state != FILL_IDLE && !fill_paused() && !chance(0, fill_gap_percent)) begin
      fill_junk = extra_fill_words && chance(0, 2);
      fill_present();
      fill_valid = 1'b1;
    end
    if (!tvec_valid && sources_on && tvec_available() && !chance(1, tvec_gap_percent)) begin
      tvec_data = tvec_word();
      tvec_valid = 1'b1;
    end
    fill_go = fill_valid && fill_ready === 1'b1;
    tvec_go = tvec_valid && tvec_ready === 1'b1;

    // shift the reference response pipe
    ref_rsp_valid = response_valid_pipe[3];
    ref_rsp_data = response_valid_pipe[3] ? response_pipe[3] : {draw(7), draw(7)};
    for (int i = 3; i > 0; i--) begin
      response_pipe[i] = response_pipe[i - 1];
      response_valid_pipe[i] = response_valid_pipe[i - 1];
    end
    response_valid_pipe[0] = 1'b0;
    ref_req_ready = next_ready(2, req_ready_percent);
    if (ref_req_valid === 1'b1 && ref_req_ready) begin
      serve_request();
      response_pipe[0] = response_now;
      response_valid_pipe[0] = 1'b1;
    end

    // check finished vectors
    fvec_ready = next_ready(0, fvec_ready_percent);

    // hold a finished vector on the port until its release cycle
    if (fvec_segment == 0 && fvec_index == hold_fvec_index && fvec_valid === 1'b1) begin
      if (cycle == fvec_release_cycle)
        hold_fvec_index = -1;
      else
        fvec_ready = 1'b0;
    end
    if (fvec_valid === 1'b1 && fvec_ready)
      take_vector();

    // check pixel pairs
    pix_ready = next_ready(1, pix_ready_percent);
    if (!pix_ready && first_pair_cycle >= 0 && pix_segment < output_count)
      pix_ready_always = 1'b0;
    if (pix_valid === 1'b1 && pix_ready)
      take_pixel();

    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached (vectors %0d/%0d, pairs %0d/%0d)",
                     cycle_limit, fvec_segment, fvec_index, pix_segment, pix_index));
      $finish;
    end
    if (sources_on && cycle - last_progress > 60000) begin
      fail($sformatf("watchdog: no transfer for 60000 cycles (fill words %0d, vector words %0d, segment %0d vector %0d, pair %0d)",
                     fill_words, tvec_words, fvec_segment, fvec_index, pix_index));
      $finish;
    end
  end

  function automatic void take_vector();
    logic [31:0] expected;
    last_progress = cycle;
    if (fvec_segment >= output_count) begin
      fail($sformatf("unexpected finished vector %08h", fvec_data));
      return;
    end
    expected = expected_vector(fvec_segment, fvec_index);
    if (fvec_data[25] && previous_low && fvec_index % BLOCK_COLUMNS != 0)
      low_pairs++;
    previous_low = fvec_data[25];

    // check the flag rules of the revision
    if (rule == "base" && fvec_data[28:27] !== 2'd0)
      fail($sformatf("finished vector %0d: occlusion label %0d under the base rule", fvec_index, fvec_data[28:27]));
    if (rule == "eco" && (fvec_data[28:27] != 2'd0) !== fvec_data[25])
      fail($sformatf("finished vector %0d: occlusion label %0d with low confidence %b", fvec_index, fvec_data[28:27], fvec_data[25]));
    if (fvec_data[25] && fvec_data[26])
      fail($sformatf("finished vector %0d: motion disagreement on a low-confidence block", fvec_index));
    if (fvec_data !== expected)
      fail($sformatf("finished vector %0d of frame pair %0d (eye row %0d eye %0d block %0d): %08h %s, expected %08h %s",
                     fvec_index, output_frame[fvec_segment], fvec_index / 160, (fvec_index / 80) % 2,
                     fvec_index % 80, fvec_data, vector_text(fvec_data), expected, vector_text(expected)));
    fvec_index++;
    if (fvec_index % BLOCKS_PER_ROW_PAIR == 0)
      $display("[%0t] finished vectors of frame pair %0d eye row %0d checked",
               $time, output_frame[fvec_segment], fvec_index / BLOCKS_PER_ROW_PAIR - 1);
    if (fvec_index == output_rows[fvec_segment] * BLOCKS_PER_ROW_PAIR) begin
      fvec_segment++;
      fvec_index = 0;
    end
  endfunction

  function automatic void take_pixel();
    logic [1:0] marks;
    last_progress = cycle;
    if (pix_segment >= output_count) begin
      fail($sformatf("unexpected pixel pair %08h", pix_data));
      return;
    end
    if (pix_segment > req_segment || (pix_segment == req_segment && pix_index >= req_index)) begin
      fail($sformatf("pixel pair %0d sent before its reference request", pix_index));
      return;
    end
    if (first_pair_cycle < 0)
      first_pair_cycle = cycle;
    last_pair_cycle = cycle;
    pairs_seen++;
    marks = {pix_line_end, pix_frame_start};
    if (pix_data !== expected_pixel[pix_index % QUEUE_SIZE] || marks !== expected_marks[pix_index % QUEUE_SIZE])
      fail($sformatf("pixel pair %0d of frame pair %0d (eye row %0d eye %0d line %0d pair %0d): %08h marks %b, expected %08h marks %b",
                     pix_index, output_frame[pix_segment], pix_index / PAIRS_PER_EYE_ROW,
                     (pix_index % PAIRS_PER_EYE_ROW) / PAIRS_PER_EYE, (pix_index % PAIRS_PER_EYE) / PAIRS_PER_LINE,
                     pix_index % PAIRS_PER_LINE, pix_data, marks,
                     expected_pixel[pix_index % QUEUE_SIZE], expected_marks[pix_index % QUEUE_SIZE]));
    check_in_between(pix_segment, pix_index, pix_data);
    check_typed_pixel(pix_segment, pix_index, pix_data);
    pix_index++;
    if (pix_index % PAIRS_PER_EYE == 0)
      $display("[%0t] pixels of frame pair %0d eye row %0d eye %0d out",
               $time, output_frame[pix_segment], (pix_index - 1) / PAIRS_PER_EYE_ROW,
               ((pix_index - 1) / PAIRS_PER_EYE) % 2);
    if (pix_index == output_rows[pix_segment] * PAIRS_PER_EYE_ROW) begin
      pix_segment++;
      pix_index = 0;
    end
  endfunction

  // Register port monitor
  logic reg_ack_before = 1'b0;
  logic reg_req_at_edge = 1'b0;
  logic [31:0] check_shadow = 32'h00000221;

  always @(posedge clk_reg)
    reg_req_at_edge <= reg_req;

  always @(negedge clk_reg) begin
    if (reg_reset_seen && !rst_reg_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
        fail($sformatf("register reset: reg_ack %b reg_rdata %08h", reg_ack, reg_rdata));
    end else if (reg_reset_seen) begin
      if (reg_ack === 1'b1 && reg_ack_before !== 1'b1 && !reg_req_at_edge)
        fail("reg_ack raised without a request");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
    end
    reg_ack_before = reg_ack;
  end

  // Register access with protocol checks
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int edges;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    rdata = '0;
    edges = 0;
    forever begin
      @(negedge clk_reg);
      edges++;
      if (reg_ack === 1'b1)
        break;
      if (edges == 3)
        fail($sformatf("reg_ack not raised within three edges (address %02h)", address));
      if (edges > 20) begin
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (write && rdata !== 32'd0)
      fail($sformatf("reg_rdata %08h during a write", rdata));
    reg_req = 1'b0;
    reg_write = draw(6) % 2 == 1;
    reg_addr = 8'(draw(6));
    reg_wdata = draw(6);
    edges = 0;
    forever begin
      @(negedge clk_reg);
      edges++;
      if (reg_ack === 1'b0)
        break;
      if (edges == 3)
        fail($sformatf("reg_ack not lowered within three edges (address %02h)", address));
      if (edges > 20)
        return;
    end
    if (reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %08h after reg_ack fell", reg_rdata));
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // Wait until the core holds a configuration and no transfer is in flight
  task automatic wait_configuration();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] && !status[1])
        return;
    end
    fail($sformatf("STATUS %08h: configuration not loaded", status));
  endtask

  task automatic write_check(input logic [31:0] value);
    reg_write_value(REG_CHECK, value);
    check_shadow = value & 32'hFFF;
    reg_expect(REG_CHECK, value & 32'hFFF, "CHECK");
    $display("[%0t] CHECK written %03h", $time, value & 32'hFFF);
  endtask

  // Register map checks
  task automatic check_registers_at_start();
    logic [31:0] status;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CHECK, CHECK_RESET, "CHECK after reset");
    wait_configuration();
    reg_expect(REG_STATUS, 32'h00000001, "STATUS before any frame");
    reg_expect(REG_BLOCK_COUNT, 32'd0, "BLOCK_COUNT before any block");
    reg_expect(REG_WORK_CYCLES, 32'd0, "WORK_CYCLES before any block");
    reg_expect(REG_HELD_CYCLES, 32'd0, "HELD_CYCLES before any block");
    reg_expect(8'h06, 32'd0, "unused 06");
    reg_expect(8'h7F, 32'd0, "unused 7F");
    reg_expect(8'hFF, 32'd0, "unused FF");
    reg_write_value(REG_ID, 32'hFFFFFFFF);
    reg_write_value(REG_STATUS, 32'hFFFFFFFF);
    reg_write_value(REG_BLOCK_COUNT, 32'h12345678);
    reg_write_value(REG_WORK_CYCLES, 32'h12345678);
    reg_write_value(REG_HELD_CYCLES, 32'h12345678);
    reg_write_value(8'h06, 32'hFFFFFFFF);
    reg_write_value(8'hC3, 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_BLOCK_COUNT, 32'd0, "BLOCK_COUNT after a write");
    reg_expect(REG_WORK_CYCLES, 32'd0, "WORK_CYCLES after a write");
    reg_expect(REG_HELD_CYCLES, 32'd0, "HELD_CYCLES after a write");
    reg_expect(8'h06, 32'd0, "unused 06 after a write");
    reg_expect(8'hC3, 32'd0, "unused C3 after a write");
    reg_write_value(REG_CHECK, 32'hFFFFFFFF);
    reg_expect(REG_CHECK, 32'h00000FFF, "CHECK with every bit written");
    reg_write_value(REG_CHECK, 32'hFFFFF000);
    reg_expect(REG_CHECK, 32'h00000000, "CHECK with only unused bits written");
    wait_configuration();
    reg_read(REG_STATUS, status);
    if (status !== 32'h00000001)
      fail($sformatf("STATUS %08h after configuration writes", status));
    $display("[%0t] register map checked", $time);
  endtask

  task automatic background_register_traffic();
    logic [31:0] value;
    int pick;
    int index;
    index = 0;
    while (background_registers) begin
      pick = int'(draw(6) % 8);
      case (pick)
        0: reg_expect(REG_ID, ID_VALUE, "ID in traffic");
        1: reg_expect(8'(8'h06 + draw(6) % 250), 32'd0, "unused register in traffic");
        2: reg_write_value(REG_ID, draw(6));
        3: reg_write_value(8'(8'h06 + draw(6) % 250), draw(6));
        4: begin
          reg_read(REG_STATUS, value);
          if (value[0] !== 1'b1 || value[31:16] !== 16'd0 || value[7:2] !== 6'd0)
            fail($sformatf("STATUS %08h in traffic", value));
        end
        5: reg_read(REG_BLOCK_COUNT, value);
        6: if (fvec_segment > 0 || fvec_index > 0) begin
          index = (index + 1) % 2;
          write_check(test_value[index] | (draw(6) & 32'hFFFFF000));
        end
        default: reg_expect(REG_CHECK, check_shadow, "CHECK in traffic");
      endcase
      repeat (int'(draw(6) % 20)) @(negedge clk_reg);
    end
  endtask

  // Resets
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_half / 2.0);
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    #0.1;
    check_core_quiet("at once after rst_core_n fell");
    move_expectations();
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(core_half / 2.0);
    rst_core_n = 1'b1;
    $display("[%0t] rst_core_n released", $time);
  endtask

  // The block starts again at the next frame start mark, with the next output segment
  function automatic void move_expectations();
    int next;
    next = pix_segment + 1;
    $display("[%0t] core reset at pair %0d, vector %0d of frame pair %0d, fill source at block %0d, vector source at block %0d",
             $time, pix_index, fvec_index, pix_segment < output_count ? output_frame[pix_segment] : -1,
             fill_block, tvec_block);
    for (int s = 0; s < source_count; s++)
      if (source_output[s] == next && (fill_segment >= s || tvec_segment >= s))
        fail("the sources passed the next frame start mark before the core reset");
    fvec_segment = next;
    fvec_index = 0;
    pix_segment = next;
    pix_index = 0;
    req_segment = next;
    req_index = 0;
    req_checksum = '0;
  endfunction

  task automatic wait_core_reset_end();
    while (!(rst_core_n === 1'b1 && core_release_edges >= 2))
      @(posedge clk_core);
  endtask

  task automatic assert_reg_reset();
    @(posedge clk_reg);
    #5.0;
    rst_reg_n = 1'b0;
    reg_reset_seen = 1'b1;
    #0.1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("at once after rst_reg_n fell: reg_ack %b reg_rdata %08h", reg_ack, reg_rdata));
  endtask

  task automatic release_reg_reset();
    @(posedge clk_reg);
    #5.0;
    rst_reg_n = 1'b1;
    $display("[%0t] rst_reg_n released", $time);
  endtask

  // Reset end is the second rising edge after the pin rises
  task automatic wait_reg_reset_end();
    @(posedge clk_reg);
    @(posedge clk_reg);
  endtask

  // Watch for the first stream transfer after a core reset
  task automatic report_first_transfers(input longint reset_end_cycle);
    longint fill_before;
    longint tvec_before;
    fill_before = fill_words;
    tvec_before = tvec_words;
    while (fill_words == fill_before)
      @(posedge clk_core);
    $display("[%0t] first fill word after the reset taken %0d cycles after the reset ended",
             $time, cycle - reset_end_cycle);
    while (tvec_words == tvec_before)
      @(posedge clk_core);
    $display("[%0t] first temporal word after the reset taken %0d cycles after the reset ended",
             $time, cycle - reset_end_cycle);
  endtask

  task automatic wait_pairs(input int segment, input int pairs);
    while (!(pix_segment > segment || (pix_segment == segment && pix_index >= pairs)))
      #(10.0 * period_ns);
  endtask

  task automatic wait_all_output();
    while (!(fvec_segment >= output_count && pix_segment >= output_count))
      #(200.0 * period_ns);
    $display("[%0t] every expected vector and pixel pair received", $time);
  endtask

  // Final snapshot checks
  task automatic check_snapshots(input int blocks, input int frames);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] work;
    logic [31:0] held;
    repeat (300) @(posedge clk_core);
    repeat (40) @(negedge clk_reg);
    reg_read(REG_STATUS, status);
    reg_read(REG_BLOCK_COUNT, count);
    reg_read(REG_WORK_CYCLES, work);
    reg_read(REG_HELD_CYCLES, held);
    $display("[%0t] STATUS %08h BLOCK_COUNT %0d WORK_CYCLES %0d HELD_CYCLES %0d", $time, status, count, work, held);
    if (status !== ((32'(frames) << 8) | 32'd1))
      fail($sformatf("STATUS %08h, expected %08h", status, (32'(frames) << 8) | 32'd1));
    if (count !== 32'(blocks))
      fail($sformatf("BLOCK_COUNT %0d, expected %0d", count, blocks));
    if (work < count * 32'd48)
      fail($sformatf("WORK_CYCLES %0d below 48 cycles a block", work));
    if (test_name == "workload") begin
      $display("FIGURE block_cycles %0.3f", count == 0 ? 0.0 : real'(work) / real'(count));
      $display("FIGURE estimator_held_cycles %0d", held);
      if (count == 0 || real'(work) / real'(count) > 48.0)
        fail($sformatf("block_cycles %0d / %0d exceeds 48", work, count));
    end
    if (test_name == "frame" && held == 0)
      fail("HELD_CYCLES is 0 although the compensator paces the estimator");
  endtask

  task automatic report_pixel_rate();
    real rate;
    if (pairs_seen < 2) begin
      fail("too few pixel pairs to measure");
      return;
    end
    rate = real'(last_pair_cycle - first_pair_cycle + 1) / real'(pairs_seen);
    $display("FIGURE pixel_pair_cycles %0.4f", rate);
    if (!pix_ready_always)
      fail("pix_ready was not high throughout the measurement");
    if (rate > 1.0)
      fail($sformatf("pixel_pair_cycles %0.4f exceeds 1.0", rate));
  endtask

  task automatic start_sources();
    fill_enter_segment(0);
    tvec_segment = 0;
    tvec_block = source_start[0];
    tvec_index = 0;
    last_progress = cycle;
    sources_on = 1'b1;
    $display("[%0t] sources start at frame pair %0d block %0d", $time, source_frame[0], source_start[0]);
  endtask

  // Counts while the estimator is starved. Only before the first wait is WORK_CYCLES
  // exactly 48 a block, because the cycles that refill the input path after a wait
  // see a valid stream and count as work.
  task automatic check_idle_counts(input int blocks, input bit exact, input string when);
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] work;
    logic [31:0] later;
    logic [31:0] held;
    repeat (600) @(posedge clk_core);
    repeat (20) @(negedge clk_reg);
    status_expect(1, 0, 1, when, value);
    reg_read(REG_BLOCK_COUNT, count);
    reg_read(REG_WORK_CYCLES, work);
    reg_read(REG_HELD_CYCLES, held);
    $display("[%0t] %s: BLOCK_COUNT %0d WORK_CYCLES %0d HELD_CYCLES %0d", $time, when, count, work, held);
    if (count !== 32'(blocks))
      fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", when, count, blocks));
    if (exact ? work !== 32'(48 * blocks) : work < 32'(48 * blocks))
      fail($sformatf("%s: WORK_CYCLES %0d for %0d blocks", when, work, blocks));
    if (held !== 32'd0)
      fail($sformatf("%s: HELD_CYCLES %0d, expected 0", when, held));
    repeat (500) @(posedge clk_core);
    repeat (20) @(negedge clk_reg);
    reg_read(REG_WORK_CYCLES, later);
    if (later !== work)
      fail($sformatf("%s: WORK_CYCLES went from %0d to %0d while starved", when, work, later));
  endtask

  // Starve the estimator once on each stream
  task automatic run_pauses();
    pause_tvec_block = 86;
    while (!(tvec_block == 86 && tvec_index == 0 && !tvec_valid))
      @(negedge clk_core);
    check_idle_counts(86, 1'b1, "temporal words held before block 86");
    pause_tvec_block = -1;

    // hold the column that follows the rows of block 148
    pause_fill_column = 164;
    while (!(fill_paused() && !fill_valid))
      @(negedge clk_core);
    check_idle_counts(149, 1'b0, "fill held after the rows of block 148");
    pause_fill_column = -1;
  endtask

  // End the left check of one eye row on the edge that starts block 4 of the next left eye row
  // That edge both frees a vector row half and starts a block, which free-running
  // streams never line up. Temporal words offered at a falling edge start the
  // block at the fifth rising edge, and a vector port freed at a falling edge
  // reaches the estimator with the row check at the third, so the port is freed
  // two cycles after the words are offered.
  task automatic run_check_meeting(input int eye_row);
    pause_tvec_block = 2 * eye_row * BLOCK_COLUMNS + 4;
    hold_fvec_index = 2 * (eye_row - 1) * BLOCK_COLUMNS + 76;
    while (!(tvec_block == pause_tvec_block && tvec_index == 0 && !tvec_valid
             && fvec_index == hold_fvec_index && fvec_valid === 1'b1))
      @(negedge clk_core);
    $display("[%0t] temporal words held before block %0d, finished vector %0d held on the port",
             $time, pause_tvec_block, hold_fvec_index);

    // let the estimator finish block 3 and the check reach block 79
    repeat (300) @(negedge clk_core);
    tvec_release_cycle = cycle + 2;
    fvec_release_cycle = cycle + 4;
    while (hold_fvec_index >= 0)
      @(negedge clk_core);
    $display("[%0t] left check of eye row %0d ended on the edge that starts block 4 of eye row %0d",
             $time, eye_row - 1, eye_row);
  endtask

  // Test programs
  task automatic run_plain();
    check_registers_at_start();
    write_check(output_config[0]);
    wait_configuration();
    start_sources();
    if (test_name == "inconsistent")
      run_pauses();
    if (test_name == "random") begin
      background_registers = 1'b1;
      fork
        background_register_traffic();
      join_none
    end
    wait_all_output();
    background_registers = 1'b0;
    repeat (60) @(negedge clk_reg);
    if (test_name == "workload")
      report_pixel_rate();
    $display("[%0t] %0d low-confidence blocks followed a low-confidence neighbour", $time, low_pairs);
    if (test_name == "inconsistent" && low_pairs == 0)
      fail("no two consecutive low-confidence blocks");
    if (typed_case) begin
      $display("[%0t] %0d of %0d typed pixel pairs checked", $time, typed_seen, typed_total);
      if (typed_seen != typed_total || typed_total == 0)
        fail("typed pixel pairs missing from the output");
    end
    if (data[5][0]) begin
      $display("[%0t] in-between picture checked against the scene on %0d object pairs and %0d background pairs",
               $time, independent_object, independent_background);
      if (independent_object < 500 || independent_background < 500)
        fail("too few pairs for the in-between picture check");
    end
    check_snapshots(source_end[0], 1);
  endtask

  task automatic run_core_reset();
    longint reset_end_cycle;
    write_check(test_value[0]);
    wait_configuration();
    start_sources();
    while (fvec_index == 0)
      #(10.0 * period_ns);
    write_check(test_value[1]);
    write_check(test_value[2]);
    wait_pairs(0, 3 * PAIRS_PER_LINE + 300);
    if (!ref_req_valid || !ref_req_ready)
      $display("[%0t] note: request port idle at the reset", $time);
    assert_core_reset();
    release_core_reset();
    wait_core_reset_end();
    reset_end_cycle = cycle;
    fork
      report_first_transfers(reset_end_cycle);
    join_none
    reg_expect(REG_CHECK, test_value[2], "CHECK in the first cycle after the core reset");
    wait_configuration();
    wait_all_output();
    check_snapshots(source_end[1], 1);
  endtask

  // Read STATUS and compare the fields that are known (-1 for any value)
  task automatic status_expect(input int loaded, input int busy, input int frames, input string when,
                               output logic [31:0] value);
    reg_read(REG_STATUS, value);
    if (value[31:16] !== 16'd0 || value[7:2] !== 6'd0)
      fail($sformatf("STATUS %08h %s: unused bits set", value, when));
    if (loaded >= 0 && value[0] !== 1'(loaded))
      fail($sformatf("STATUS %08h %s: bit 0 (configuration loaded) reads %b, expected %0d", value, when, value[0], loaded));
    if (busy >= 0 && value[1] !== 1'(busy))
      fail($sformatf("STATUS %08h %s: bit 1 (transfer in flight) reads %b, expected %0d", value, when, value[1], busy));
    if (frames >= 0 && value[15:8] !== 8'(frames))
      fail($sformatf("STATUS %08h %s: frame pairs %0d, expected %0d", value, when, value[15:8], frames));
  endtask

  // Follow STATUS from the end of a core reset until the reload has landed
  task automatic wait_reload_after_core_reset();
    logic [31:0] value;
    bit loaded;
    loaded = 1'b0;
    for (int i = 0; i < 100; i++) begin
      status_expect(-1, -1, -1, "after the core reset", value);
      if (!value[0] && !value[1])
        fail($sformatf("STATUS %08h after the core reset: no configuration and no transfer in flight", value));
      if (loaded && !value[0])
        fail($sformatf("STATUS %08h after the core reset: bit 0 fell again", value));
      if (!value[0] && value[15:8] !== 8'd0)
        fail($sformatf("STATUS %08h after the core reset: frame pairs counted before the reload", value));
      loaded |= value[0];
      if (value[0] && !value[1]) begin
        $display("[%0t] reload landed after the core reset, STATUS %08h", $time, value);
        return;
      end
    end
    fail("reload after the core reset did not land");
  endtask

  task automatic run_domain_reset();
    logic [31:0] value;
    logic [31:0] count_before;
    int edges;
    longint reset_end_cycle;
    write_check(test_value[0]);
    wait_configuration();
    start_sources();
    while (fvec_index == 0)
      #(10.0 * period_ns);
    write_check(test_value[1]);
    write_check(test_value[2]);
    wait_pairs(0, 2000);
    repeat (20) @(negedge clk_reg);
    status_expect(1, 0, 1, "before the register reset", value);
    reg_read(REG_BLOCK_COUNT, count_before);

    // hold a read of ID across a register reset
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    assert_reg_reset();
    $display("[%0t] register reset with a read held", $time);
    repeat (6) @(negedge clk_reg);
    release_reg_reset();
    wait_reg_reset_end();
    edges = 0;
    forever begin
      @(negedge clk_reg);
      edges++;
      if (reg_ack === 1'b1)
        break;
      if (edges == 3)
        fail("held request not served within three edges of the register reset ending");
      if (edges > 20)
        break;
    end
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("held ID read returned %08h", reg_rdata));
    reg_req = 1'b0;
    @(negedge clk_reg);
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);

    // the core kept its configuration and its counts
    status_expect(1, -1, -1, "after the register reset", value);
    reg_expect(REG_CHECK, CHECK_RESET, "CHECK after the register reset");
    wait_configuration();
    repeat (8) @(negedge clk_reg);
    status_expect(1, 0, 1, "once the snapshot is renewed after the register reset", value);
    reg_read(REG_BLOCK_COUNT, value);
    if (value == 32'd0 || value < count_before)
      fail($sformatf("BLOCK_COUNT %0d after the register reset, %0d before it", value, count_before));

    // even number of writes, then a long core reset
    write_check(test_value[3]);
    write_check(test_value[4]);
    wait_configuration();
    wait_pairs(0, 6000);
    assert_core_reset();
    repeat (8) @(negedge clk_reg);
    for (int i = 0; i < 3; i++)
      status_expect(0, 1, 0, "during the core reset", value);
    reg_expect(REG_BLOCK_COUNT, 32'd0, "BLOCK_COUNT during the core reset");
    reg_expect(REG_WORK_CYCLES, 32'd0, "WORK_CYCLES during the core reset");
    reg_expect(REG_HELD_CYCLES, 32'd0, "HELD_CYCLES during the core reset");
    reg_expect(REG_CHECK, test_value[4], "CHECK during the core reset");
    status_expect(0, 1, 0, "late in the core reset", value);
    release_core_reset();
    wait_core_reset_end();
    reset_end_cycle = cycle;
    fork
      report_first_transfers(reset_end_cycle);
    join_none
    reg_expect(REG_CHECK, test_value[4], "CHECK in the first cycle after the core reset");
    wait_reload_after_core_reset();
    wait_all_output();
    check_snapshots(source_end[1], 1);
    scan_mode_register_reset();
  endtask

  // In scan mode the reset synchronizers pass the pin, so the reset ends when rst_reg_n rises
  task automatic scan_mode_register_reset();
    int edges;
    scan_mode = 1'b1;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    assert_reg_reset();
    repeat (3) @(negedge clk_reg);
    release_reg_reset();
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 20) begin
      @(posedge clk_reg);
      edges++;
      @(negedge clk_reg);
    end
    $display("[%0t] scan mode: held read served at edge %0d after rst_reg_n rose", $time, edges);
    if (edges > 3)
      fail($sformatf("scan mode: held read served %0d edges after rst_reg_n rose, expected at most 3", edges));
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("scan mode: held ID read returned %08h", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    scan_mode = 1'b0;
    wait_configuration();
  endtask

  task automatic run_frame();
    write_check(test_value[0]);
    wait_configuration();
    start_sources();
    fork
      run_check_meeting(12);
    join_none
    wait_pairs(0, 8 * PAIRS_PER_EYE_ROW + 123);
    write_check(test_value[1]);
    wait_pairs(0, 20 * PAIRS_PER_EYE_ROW + 4567);
    assert_reg_reset();
    repeat (4) @(negedge clk_reg);
    release_reg_reset();
    wait_reg_reset_end();
    reg_expect(REG_CHECK, CHECK_RESET, "CHECK in the first cycle after the register reset");
    wait_configuration();
    while (fvec_segment < 1)
      #(200.0 * period_ns);
    $display("[%0t] last eye row checked with the next frame pair's vectors held back", $time);
    wait_all_output();
    $display("[%0t] second frame pair finished with no pair after it", $time);
    check_snapshots(source_end[0] + source_end[1], 2);
  endtask

  // Main sequence
  initial begin
    for (int i = 0; i < 8; i++)
      random_state[i] = 32'h1234567 + 32'h9E3779B9 * 32'(i);
    for (int i = 0; i < 4; i++) begin
      response_valid_pipe[i] = 1'b0;
      response_pipe[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      ready_hold[i] = 0;
      ready_level[i] = 1'b1;
    end
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rule=%s", rule));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns / 2.0;
    for (int i = 0; i < 8; i++)
      random_state[i] = hash3(32'(seed), 32'(i), 32'hB5) | 32'd1;
    $display("frc_interp_tb: test %s seed %0d rule %s core period %0.3f ns", test_name, seed, rule, period_ns);
    if (rule != "base" && rule != "eco") begin
      fail({"unknown rule ", rule});
      $finish;
    end
    load_case();

    // stream behaviour of the test
    case (test_name)
      "taps": fill_gap_percent = 10;
      "random": begin
        fill_gap_percent = 20 + int'(draw(5) % 30);
        tvec_gap_percent = 20 + int'(draw(5) % 40);
        pix_ready_percent = 40 + int'(draw(5) % 40);
        fvec_ready_percent = 30 + int'(draw(5) % 50);
        req_ready_percent = 50 + int'(draw(5) % 40);
        ready_burst = 1 + int'(draw(5) % 12);
        extra_fill_words = 1'b1;
        $display("random timing: fill gaps %0d%%, vector gaps %0d%%, pix_ready %0d%%, fvec_ready %0d%%, ref_req_ready %0d%%, bursts up to %0d",
                 fill_gap_percent, tvec_gap_percent, pix_ready_percent, fvec_ready_percent,
                 req_ready_percent, ready_burst);
      end
      default: ;
    endcase

    // reset both domains
    #2.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_seen = 1'b1;
    reg_reset_seen = 1'b1;
    #0.1;
    check_core_quiet("at once after rst_core_n fell");
    repeat (10) @(posedge clk_core);
    release_core_reset();
    release_reg_reset();
    wait_reg_reset_end();

    case (test_name)
      "workload", "taps", "edges", "random", "moving_object", "inconsistent", "occlusion": run_plain();
      "core_reset": run_core_reset();
      "domain_reset": run_domain_reset();
      "frame": run_frame();
      default: fail({"unknown test ", test_name});
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
