// Flow engine with four level-0 contexts, three band streams and the iteration datapath.
module kmc_flow_engine
  import kmc_pkg::*;
  import kmc_flow_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FRAMES
  input  frame_t [3:0]            frame_table,
  input  row_t                    frames_known,

  // BATCHES
  input  logic [2:0]              slot_cycle,
  input  logic                    batch_go,         // in cycle 1 of the slot before the batch
  input  batch_t                  batch,
  input  flow_t [3:0]             batch_start_flow,
  input  logic [3:0]              retire_q,         // oldest running point still in use
  input  logic                    prefetch_hold,    // level-0 prefetch waits, then restarts at resume_point
  input  point_position_t         resume_point,
  input  logic                    solo,             // batches take every point of the row
  input  logic                    walk_solo,        // the walk takes every point of the row
  output logic [3:0]              ready_q,          // first running point not ready
  output logic                    idle,             // no level-0 work in the pipeline or the reference unit

  // BAND
  output logic [2:0]              band_valid,
  output logic [2:0][1:0]         band_group,
  output logic [2:0][7:0]         band_addr,
  input  logic [11:0][255:0]      band_rdata,
  input  row_t                    band_wr_row,
  input  logic [5:0]              band_wr_words,

  // FINAL FLOWS
  output logic                    final_valid,
  output final_flow_t             final_flow,

  // LEVEL WORK (engine 0)
  input  logic                    level_go,
  input  level_row_t              level_row,
  output logic                    level_active,
  output logic                    level_done,
  output logic [3:0]              lvl_rd_valid,
  output logic [3:0][10:0]        lvl_rd_addr,
  input  logic [3:0][38:0]        level_rdata,
  output logic [2:0]              start_req,
  output logic [2:0][7:0]         start_addr,
  input  logic [2:0]              start_grant,
  input  logic [2:0][127:0]       gf_rdata
);

  localparam logic [2:0] REFERENCE_CYCLE = 3'(3 + ENGINE);   // issue cycle of the reference reads

  // Only engine 1 of two ever runs alone.
  logic alone;
  logic walk_alone;

  assign alone = (ENGINES > 1) & (ENGINE != 0) & solo;
  assign walk_alone = (ENGINES > 1) & (ENGINE != 0) & walk_solo;

  // BATCH TABLE
  logic           batch_clock;
  batch_t         batch_q;
  flow_t [3:0]    start_flow_q;
  logic [3:0]     context_valid_q;
  logic [3:0][7:0] context_gx_q;
  logic [3:0][5:0] context_word_q;
  logic [3:0][3:0] context_pixel_q;
  logic [3:0][1:0] context_k_q;
  logic [3:0][1:0] context_buffer_q;

  kmc_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (batch_go),
    .test_enable (scan_en),
    .gated_clock (batch_clock)
  );

  always_ff @(posedge batch_clock) begin
    batch_q <= batch;
    start_flow_q <= batch_start_flow;
  end

  // The contexts follow from the registered batch a cycle later, still ahead
  // of the first offset step in cycle 3. A batch holds at most two points,
  // so one division by ten serves all four contexts.
  logic context_load_q;
  logic context_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_load_q <= 1'b0;
    end else begin
      context_load_q <= batch_go;
    end
  end

  kmc_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load_q),
    .test_enable (scan_en),
    .gated_clock (context_clock)
  );

  always_ff @(posedge context_clock) begin
    logic [7:0] gx;
    logic [9:0] x;
    logic [5:0] word;
    logic [3:0] pixel;
    logic [4:0] next_pixel;
    gx = alone ? batch_q.p_first : 8'(batch_q.p_first * ENGINES + ENGINE);
    x = {gx, 2'b00};
    word = div10(x);
    pixel = 4'(x - 10'(word) * 10'd10);
    next_pixel = 5'(pixel) + (alone ? 5'd4 : 5'(4 * ENGINES));
    for (int c = 0; c < 4; c++) begin
      logic [2:0] position;
      logic [2:0] order;
      logic       second;
      position = 3'(batch_q.phase) + 3'(c);
      second = position >= 3'd3;
      context_valid_q[c] <= batch_q.p_first + 8'(second) < batch_q.points;
      context_gx_q[c] <= gx + 8'(second ? (alone ? 1 : ENGINES) : 0);
      if (!second) begin
        context_word_q[c] <= word;
        context_pixel_q[c] <= pixel;
      end else if (next_pixel >= 5'd10) begin
        context_word_q[c] <= word + 6'd1;
        context_pixel_q[c] <= 4'(next_pixel - 5'd10);
      end else begin
        context_word_q[c] <= word;
        context_pixel_q[c] <= 4'(next_pixel);
      end
      order = (alone ? 3'd0 : 3'(ENGINE)) + (second ? position - 3'd3 : position);
      context_k_q[c] <= (order >= 3'd3) ? 2'(order - 3'd3) : order[1:0];
      context_buffer_q[c] <= 2'(batch_q.q_first + 4'(second));
    end
  end

  // SLOT WALK
  // Offsets of slot s run in cycle 3 of slot s - 1: twelve slots a batch.
  logic [3:0] walk_q;
  logic       walk_step;
  logic [1:0] walk_context;
  logic [1:0] walk_round;

  assign walk_step = (slot_cycle == 3'd3) & (walk_q < 4'd12);
  assign walk_context = walk_q[1:0];
  assign walk_round = walk_q[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 4'd12;
    end else if (batch_go) begin
      walk_q <= 4'd0;
    end else if (walk_step) begin
      walk_q <= walk_q + 4'd1;
    end
  end

  // SOLVE RESULT
  logic        solve_valid;
  logic [3:0]  solve_tag;
  flow_t       solve_flow;
  logic        solve_flag;

  // TOKENS
  // A context's token lives from its offset step to its solve result, 24
  // cycles later, which is exactly where its next offset step overwrites it.
  logic [3:0][1:0] token_round_q;
  logic [3:0][1:0] token_buffer_q;
  logic [3:0][7:0] token_gx_q;
  logic [3:0][1:0] token_k_q;
  flow_t [3:0]     context_flow_q;
  flow_t           walk_flow;
  logic            walk_valid;

  assign walk_valid = walk_step & context_valid_q[walk_context];
  assign walk_flow = (walk_round == 2'd0) ? start_flow_q[walk_context] : solve_flow;

  for (genvar c = 0; c < 4; c++) begin : g_token
    logic token_clock;

    kmc_clock_gate u_token_gate (
      .clk         (clk),
      .enable      (walk_step & (walk_context == c)),
      .test_enable (scan_en),
      .gated_clock (token_clock)
    );

    logic [1:0] round_q;
    logic [1:0] buffer_q;
    logic [7:0] gx_q;
    logic [1:0] k_q;
    flow_t      flow_q;

    always_ff @(posedge token_clock) begin
      round_q <= walk_round;
      buffer_q <= context_buffer_q[c];
      gx_q <= context_gx_q[c];
      k_q <= context_k_q[c];
      flow_q <= walk_flow;
    end

    assign token_round_q[c] = round_q;
    assign token_buffer_q[c] = buffer_q;
    assign token_gx_q[c] = gx_q;
    assign context_flow_q[c] = flow_q;
    assign token_k_q[c] = k_q;
  end

  // FLOW TO ROW AND COLUMN OFFSETS
  logic                  offset_valid_q;
  logic [1:0]            offset_context_q;
  logic [1:0]            offset_k_q;
  logic [3:0]            offset_fx_q;
  logic [3:0]            offset_fy_q;
  logic signed [3:0]     offset_low_q;         // first distinct row, relative to Y
  logic [2:0]            offset_rows_q;        // distinct rows
  logic [5:0][2:0]       offset_distinct_q;    // distinct row of each logical row
  logic [5:0]            offset_word_q;        // X div 10
  logic [5:0][2:0]       offset_carry_q;       // word carry of each lane, -2..2
  logic [5:0][3:0]       offset_pixel_q;       // pixel of each lane in its word
  logic [1:0]            offset_buffer_q;

  logic offset_clock;

  kmc_clock_gate u_ag0_gate (
    .clk         (clk),
    .enable      ((slot_cycle == 3'd3) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (!rst_n) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= walk_valid;
    end
  end

  always_ff @(posedge offset_clock) begin
    logic signed [5:0] du;
    logic signed [2:0] dv;
    logic signed [3:0] low;
    logic signed [3:0] high;
    du = walk_flow.u[9:4];
    dv = walk_flow.v[6:4];
    low = 4'(dv) - 4'sd2;
    high = 4'(dv) + 4'sd3;
    if (batch_q.top && low < 4'sd0) begin
      low = 4'sd0;
    end
    if (batch_q.bottom && high > 4'sd3) begin
      high = 4'sd3;
    end
    offset_context_q <= walk_context;
    offset_k_q <= context_k_q[walk_context];
    offset_buffer_q <= context_buffer_q[walk_context];
    offset_fx_q <= walk_flow.u[3:0];
    offset_fy_q <= walk_flow.v[3:0];
    offset_low_q <= low;
    offset_rows_q <= 3'(high - low + 4'sd1);
    for (int j = 0; j < 6; j++) begin
      logic signed [3:0] row;
      row = 4'(dv) - 4'sd2 + 4'(j);
      row = (row < low) ? low : (row > high) ? high : row;
      offset_distinct_q[j] <= 3'(row - low);
    end
    offset_word_q <= context_word_q[walk_context];
    for (int p = 0; p < 6; p++) begin
      logic signed [5:0] offset;
      logic signed [6:0] position;
      logic signed [2:0] carry;
      offset = 6'(du) - 6'sd2 + 6'(p);
      position = $signed({3'b000, context_pixel_q[walk_context]}) + 7'(offset);
      carry = (position < -7'sd10) ? -3'sd2
            : (position < 7'sd0)   ? -3'sd1
            : (position < 7'sd10)  ? 3'sd0
            : (position < 7'sd20)  ? 3'sd1
            : 3'sd2;
      offset_carry_q[p] <= carry;
      offset_pixel_q[p] <= 4'(position - 7'(carry) * 7'sd10);
    end
  end

  // RING SLOTS, WORDS AND LANES
  logic                  address_valid_q;
  logic [1:0]            address_context_q;
  logic [1:0]            address_group_q;
  logic [1:0]            address_buffer_q;
  logic [3:0]            address_fx_q;
  logic [3:0]            address_fy_q;
  logic [2:0][1:0]       address_row_valid_q;   // stream, rowslot
  logic [2:0][1:0][1:0]  address_quarter_q;
  logic [5:0]            address_first_word_q;
  logic                  address_two_words_q;
  logic [5:0]            address_lane_word_q;
  logic [5:0][3:0]       address_lane_pixel_q;
  logic [5:0][2:0]       address_row_map_q;     // logical row to {stream, rowslot}

  logic address_clock;

  kmc_clock_gate u_ag1_gate (
    .clk         (clk),
    .enable      ((slot_cycle == 3'd4) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= offset_valid_q;
    end
  end

  // The offset step found each lane's word carry and pixel, and the word is
  // added and clamped to the row here.
  band_column_t [5:0] lane_column;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic signed [7:0] word;
      word = $signed({2'b00, offset_word_q}) + 8'($signed(offset_carry_q[p]));
      if (word < 8'sd0) begin
        lane_column[p].word = 6'd0;
        lane_column[p].pixel = 4'd0;
      end else if (word >= $signed({1'b0, batch_q.words})) begin
        lane_column[p].word = 6'(batch_q.words - 7'd1);
        lane_column[p].pixel = 4'd9;
      end else begin
        lane_column[p].word = word[5:0];
        lane_column[p].pixel = offset_pixel_q[p];
      end
    end
  end

  always_ff @(posedge address_clock) begin
    logic [3:0]       slot_low;
    slot_low = slot_add(batch_q.slot_y, 6'(offset_low_q));
    address_context_q <= offset_context_q;
    address_group_q <= (offset_k_q == 2'd0) ? 2'd0 : offset_k_q + 2'd1;
    address_buffer_q <= offset_buffer_q;
    address_fx_q <= offset_fx_q;
    address_fy_q <= offset_fy_q;
    for (int m = 0; m < 3; m++) begin
      logic [1:0] lead;
      lead = 2'((4'(m) + 4'd3 - 4'(slot_macro(slot_low))) % 4'd3);
      for (int b = 0; b < 2; b++) begin
        logic [2:0] distinct;
        distinct = 3'(lead) + 3'(3 * b);
        address_row_valid_q[m][b] <= distinct < offset_rows_q;
        address_quarter_q[m][b] <= slot_quarter(slot_add(slot_low, 6'(distinct)));
      end
    end
    address_first_word_q <= lane_column[0].word;
    for (int p = 0; p < 6; p++) begin
      address_lane_word_q[p] <= lane_column[p].word != lane_column[0].word;
      address_lane_pixel_q[p] <= lane_column[p].pixel;
    end
    address_two_words_q <= lane_column[5].word != lane_column[0].word;
    for (int j = 0; j < 6; j++) begin
      address_row_map_q[j] <= {slot_macro(slot_add(slot_low, 6'(offset_distinct_q[j]))), offset_distinct_q[j] >= 3'd3};
    end
  end

  // BAND ACCESS REGISTERS
  // Source words go out in cycles 0 to 3 of the slot, rowslot by rowslot,
  // and reference words in cycle 4 + ENGINE.
  logic                  plan_load;
  logic [1:0]            plan_access;
  logic                  reference_issue;
  logic [2:0]            reference_valid;
  logic [2:0][7:0]       reference_addr;
  logic [2:0][2:0]       reference_row;
  logic [2:0]            reference_word;
  logic [2:0]            reference_last;
  logic [2:0]            access_reference_q;
  logic [2:0][2:0]       access_row_q;
  logic [2:0]            access_word_q;
  logic [2:0]            access_last_q;

  assign plan_load = (slot_cycle == 3'd5) | (slot_cycle < 3'd3);
  assign plan_access = (slot_cycle == 3'd5) ? 2'd0 : 2'(slot_cycle + 3'd1);
  assign reference_issue = slot_cycle == 3'(REFERENCE_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        band_valid[m] <= plan_load ? address_valid_q & address_row_valid_q[m][plan_access[1]]
                                     & (~plan_access[0] | address_two_words_q)
                       : reference_valid[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (plan_load) begin
        band_group[m] <= address_group_q;
        band_addr[m] <= {address_quarter_q[m][plan_access[1]], address_first_word_q + 6'(plan_access[0])};
        access_reference_q[m] <= 1'b0;
        access_row_q[m] <= {2'b00, plan_access[1]};
        access_word_q[m] <= plan_access[0];
        access_last_q[m] <= plan_access[0] == address_two_words_q;
      end else begin
        band_group[m] <= 2'd1;
        band_addr[m] <= reference_addr[m];
        access_reference_q[m] <= 1'b1;
        access_row_q[m] <= reference_row[m];
        access_word_q[m] <= reference_word[m];
        access_last_q[m] <= reference_last[m];
      end
    end
  end

  // ACTIVE LANE MAP
  logic             map_clock;
  logic [5:0]       lane_word_q;
  logic [5:0][3:0]  lane_pixel_q;

  kmc_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (slot_cycle == 3'd1),
    .test_enable (scan_en),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    lane_word_q <= address_lane_word_q;
    lane_pixel_q <= address_lane_pixel_q;
  end

  // STREAMS
  logic [2:0][1:0][5:0][12:0] lanes;
  logic [2:0][6:0][12:0]      reference_lanes;
  logic [2:0]                 reference_done;
  logic [2:0][2:0]            reference_done_row;
  logic [6:0]                 reference_lane_word;
  logic [6:0][3:0]            reference_lane_pixel;

  for (genvar m = 0; m < 3; m++) begin : g_stream
    logic [3:0][255:0] macro_rdata;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign macro_rdata[g] = band_rdata[3 * g + m];
    end

    kmc_flow_stream u_stream (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .access_valid     (band_valid[m]),
      .access_group     (band_group[m]),
      .access_reference (access_reference_q[m]),
      .access_row       (access_row_q[m]),
      .access_word      (access_word_q[m]),
      .access_last      (access_last_q[m]),
      .macro_rdata      (macro_rdata),
      .lane_word        (lane_word_q),
      .lane_pixel       (lane_pixel_q),
      .reference_word   (reference_lane_word),
      .reference_pixel  (reference_lane_pixel),
      .lanes            (lanes[m]),
      .reference_lanes  (reference_lanes[m]),
      .reference_done   (reference_done[m]),
      .reference_row    (reference_done_row[m])
    );
  end

  // STAGE A: WINDOW ROWS FROM THE LANES
  logic                  window_clock;
  logic                  window_valid_q;
  logic [1:0]            window_context_q;
  logic [1:0]            window_buffer_q;
  logic [3:0]            window_fx_q;
  logic [3:0]            window_fy_q;
  logic [5:0][2:0]       window_row_map_q;
  logic [2:0]            window_row_q;          // window row of the next stage-A cycle, 5 when done

  kmc_clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (slot_cycle == 3'd3),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_context_q <= address_context_q;
    window_buffer_q <= address_buffer_q;
    window_fx_q <= address_fx_q;
    window_fy_q <= address_fy_q;
    window_row_map_q <= address_row_map_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      window_row_q <= 3'd5;
    end else if (slot_cycle == 3'd3) begin
      window_valid_q <= address_valid_q;
      window_row_q <= 3'd0;
    end else if (window_row_q != 3'd5) begin
      window_row_q <= window_row_q + 3'd1;
    end
  end

  logic             window_valid;
  logic [5:0][12:0] window_top;
  logic [5:0][12:0] window_bottom;

  assign window_valid = window_valid_q & (window_row_q != 3'd5);

  always_comb begin
    logic [2:0] top_map;
    logic [2:0] bottom_map;
    top_map = window_row_map_q[window_row_q];
    bottom_map = window_row_map_q[window_row_q + 3'd1];
    window_top = lanes[top_map[2:1]][top_map[0]];
    window_bottom = lanes[bottom_map[2:1]][bottom_map[0]];
  end

  // DATAPATH INPUT
  logic             row_valid_q;
  logic             row_first_q;
  logic             row_last_q;
  logic [1:0]       row_sum_q;
  logic [3:0]       row_tag_q;
  logic [5:0][12:0] row_top_q;
  logic [5:0][12:0] row_bottom_q;
  logic [3:0]       row_fx_q;
  logic [3:0]       row_fy_q;
  logic [1:0]       row_buffer_q;
  logic             h_rotate_q;
  logic [1:0]       h_buffer_q;

  logic             level_window_valid;
  logic             level_window_first;
  logic             level_window_last;
  logic [1:0]       level_window_sum;
  logic [3:0]       level_window_tag;
  logic [5:0][12:0] level_window_top;
  logic [5:0][12:0] level_window_bottom;
  logic [3:0]       level_window_fx;
  logic [3:0]       level_window_fy;
  logic [1:0]       level_window_buffer;
  logic             level_window_rotate;    // the row is the last use of this buffer row

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      h_rotate_q <= 1'b0;
    end else begin
      row_valid_q <= level_active ? level_window_valid : window_valid;
      h_rotate_q <= row_valid_q & (level_active ? row_tag_q[3] : 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (level_active) begin
      row_first_q <= level_window_first;
      row_last_q <= level_window_last;
      row_sum_q <= level_window_sum;
      row_tag_q <= {level_window_rotate, level_window_tag[2:0]};
      row_top_q <= level_window_top;
      row_bottom_q <= level_window_bottom;
      row_fx_q <= level_window_fx;
      row_fy_q <= level_window_fy;
      row_buffer_q <= level_window_buffer;
    end else begin
      row_first_q <= window_row_q == 3'd0;
      row_last_q <= window_row_q == 3'd4;
      row_sum_q <= 2'd0;
      row_tag_q <= {2'b00, window_context_q};
      row_top_q <= window_top;
      row_bottom_q <= window_bottom;
      row_fx_q <= window_fx_q;
      row_fy_q <= window_fy_q;
      row_buffer_q <= window_buffer_q;
    end
    h_buffer_q <= row_buffer_q;
  end

  // POINT BUFFERS
  logic                 buffer_row_write;
  logic [1:0]           buffer_row_index;
  window_row_t          buffer_row_data;
  logic                 buffer_params_write;
  logic                 reference_rotate;
  logic [1:0]           reference_rotate_buffer;
  logic [1:0]           buffer_params_index;
  point_params_t        buffer_params_data;
  window_row_t [3:0]    buffer_rows;
  point_params_t [3:0]  buffer_params;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    kmc_flow_point_buffer u_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .row_write    (buffer_row_write & (buffer_row_index == b)),
      .row_in       (buffer_row_data),
      .params_write (buffer_params_write & (buffer_params_index == b)),
      .params_in    (buffer_params_data),
      .rotate       ((h_rotate_q & (h_buffer_q == b)) | (reference_rotate & (reference_rotate_buffer == b))),
      .row_out      (buffer_rows[b]),
      .params_out   (buffer_params[b])
    );
  end

  // ITERATION
  logic               sum_valid;
  logic [1:0]         sum_index;
  logic [3:0]         sum_tag;
  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;
  logic               iteration_busy;
  logic               solve_busy;

  kmc_flow_iteration u_iteration (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_valid  (row_valid_q),
    .row_first  (row_first_q),
    .row_last   (row_last_q),
    .row_sum    (row_sum_q),
    .row_tag    (row_tag_q),
    .row_top    (row_top_q),
    .row_bottom (row_bottom_q),
    .fraction_x (row_fx_q),
    .fraction_y (row_fy_q),
    .window_row (buffer_rows[h_buffer_q]),
    .sum_valid  (sum_valid),
    .sum_index  (sum_index),
    .sum_tag    (sum_tag),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .busy       (iteration_busy)
  );

  // SOLVE
  flow_t      level_launch_flow;
  logic [1:0] level_launch_buffer;
  logic [1:0] level_launch_level;
  logic [1:0] launch_buffer;
  flow_t      launch_flow;
  logic [1:0] launch_level;

  assign launch_buffer = level_active ? level_launch_buffer : token_buffer_q[sum_tag[1:0]];
  assign launch_flow = level_active ? level_launch_flow : context_flow_q[sum_tag[1:0]];
  assign launch_level = level_active ? level_launch_level : 2'd0;

  kmc_flow_solve u_solve (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .in_tag    (level_active ? {1'b0, sum_tag[2:0]} : sum_tag),
    .sum_x     (sum_x),
    .sum_y     (sum_y),
    .params    (buffer_params[launch_buffer]),
    .flow      (launch_flow),
    .level     (launch_level),
    .out_valid (solve_valid),
    .out_tag   (solve_tag),
    .out_flow  (solve_flow),
    .out_flag  (solve_flag),
    .busy      (solve_busy)
  );

  // LEVEL-0 FINALS
  logic        level0_final;
  final_flow_t level0_result;
  logic        level_final_valid;
  final_flow_t level_final;

  assign level0_final = solve_valid & ~level_active & (token_round_q[solve_tag[1:0]] == 2'd2);
  assign level0_result.level = 2'd0;
  assign level0_result.gx = token_gx_q[solve_tag[1:0]];
  assign level0_result.k = token_k_q[solve_tag[1:0]];
  assign level0_result.flow = solve_flow;
  assign level0_result.flag = solve_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= level0_final | level_final_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_flow <= level_final_valid ? level_final : level0_result;
  end

  // REFERENCE UNIT
  logic               reference_request_valid;
  reference_request_t reference_request;
  logic               reference_request_ready;
  logic               prefetch_valid;
  reference_request_t prefetch_request;
  logic               level_request_valid;
  reference_request_t level_request;
  logic               level_reference_valid;
  logic [10:0]        level_reference_addr;
  logic               reference_busy;

  assign reference_request_valid = level_active ? level_request_valid : prefetch_valid;
  assign reference_request = level_active ? level_request : prefetch_request;

  kmc_flow_reference #(
    .LEVELS (ENGINE == 0)
  ) u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_valid (reference_request_valid),
    .request       (reference_request),
    .request_ready (reference_request_ready),
    .band_issue    (reference_issue),
    .band_valid    (reference_valid),
    .band_addr     (reference_addr),
    .band_row      (reference_row),
    .band_word     (reference_word),
    .band_last     (reference_last),
    .lane_word     (reference_lane_word),
    .lane_pixel    (reference_lane_pixel),
    .lanes         (reference_lanes),
    .lanes_done    (reference_done),
    .lanes_row     (reference_done_row),
    .level_valid   (level_reference_valid),
    .level_addr    (level_reference_addr),
    .level_rdata   (level_rdata[1]),
    .row_write     (buffer_row_write),
    .row_buffer    (buffer_row_index),
    .row_data      (buffer_row_data),
    .row_rotate    (reference_rotate),
    .rotate_buffer (reference_rotate_buffer),
    .buffer_row    (buffer_rows[reference_rotate_buffer]),
    .params_write  (buffer_params_write),
    .params_buffer (buffer_params_index),
    .params        (buffer_params_data),
    .busy          (reference_busy)
  );

  // LEVEL-0 PREFETCH WALK
  // With two engines a walk can restart while its reference unit still works
  // on a point of the old order. The hold lasts until that point is out, and
  // two cycles longer, since the parameters are written two cycles after the
  // unit stops reporting busy.
  logic            walk_hold;

  logic            walk_clock;
  point_position_t walk_point_q;
  logic            walk_loaded_q;      // frame values below belong to walk_point_q.frame
  logic [8:0]      walk_height_q;
  frame_sizes_t    walk_sizes_q;
  logic [3:0]      walk_slot_q;        // band slot of row Y
  logic [5:0]      walk_word_q;        // X div 10
  logic [3:0]      walk_pixel_q;       // X mod 10
  logic            walk_frame_known;
  logic            walk_free;
  logic            walk_band_ready;
  logic            walk_take;
  logic            walk_row_end;
  logic            walk_frame_end;
  logic            walk_fresh_q;       // the need registers follow walk_point_q
  logic            walk_sized_q;       // walk_sizes_q follows the loaded frame
  logic [9:0]      walk_width_q;
  row_t            walk_need_row_q;
  logic [5:0]      walk_need_word_q;
  frame_t          walk_next_frame;
  logic [1:0]      walk_entry;

  assign walk_entry = walk_point_q.frame[1:0];
  assign walk_next_frame = frame_table[walk_entry];
  assign walk_frame_known = $signed(walk_point_q.frame - frames_known) < 0;
  assign walk_free = 4'(walk_point_q.q - retire_q) < 4'd4;
  assign walk_band_ready = ($signed(walk_need_row_q - band_wr_row) < 0)
                         | ((walk_need_row_q == band_wr_row) & (band_wr_words > walk_need_word_q));
  assign prefetch_valid = walk_loaded_q & walk_fresh_q & walk_sized_q & walk_free & walk_band_ready
                        & ~walk_hold;

  // The point needs row Y + 3 written past column X + 3. Both are registered
  // from the walk position, so a step of the walk waits one cycle for them.
  // The frame sizes follow the loaded width one cycle later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fresh_q <= 1'b0;
      walk_sized_q <= 1'b0;
    end else begin
      walk_fresh_q <= ~(walk_hold | walk_take | (~walk_loaded_q & walk_frame_known));
      walk_sized_q <= walk_loaded_q & ~walk_hold & (walk_sized_q | walk_fresh_q);
    end
  end

  always_ff @(posedge clk) begin
    walk_need_row_q <= walk_point_q.base_row + 16'({walk_point_q.gy, 2'b00}) + 16'd3;
    walk_need_word_q <= walk_word_q + 6'(walk_pixel_q >= 4'd7);
    walk_sizes_q <= frame_sizes(walk_width_q, walk_height_q);
  end
  assign walk_take = prefetch_valid & reference_request_ready & ~level_active;

  if (ENGINES > 1) begin : g_walk_hold
    logic stretch_q;
    logic busy_q;
    logic taken_q;     // a request of the new order is out

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stretch_q <= 1'b0;
        busy_q <= 1'b0;
      end else begin
        stretch_q <= (prefetch_hold | stretch_q) & (reference_busy | busy_q);
        busy_q <= reference_busy;
      end
    end

    assign walk_hold = prefetch_hold | stretch_q;

    always_ff @(posedge clk) begin
      if (!rst_n || walk_hold) begin
        taken_q <= 1'b0;
      end else if (walk_take) begin
        taken_q <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     buffer_params_write & ~level_active & ~walk_hold |-> taken_q)
      else $error("engine %0d: a point of the old order was counted after its walk restarted", ENGINE);
  end else begin : g_walk_hold_direct
    assign walk_hold = prefetch_hold;
  end

  assign walk_row_end = walk_point_q.p + 8'd1
                      == (walk_alone ? walk_sizes_q.points0 : walk_sizes_q.points0 / 8'(ENGINES));
  assign walk_frame_end = walk_point_q.gy + 7'd1 == walk_sizes_q.rows0;

  assign prefetch_request.level_source = 1'b0;
  assign prefetch_request.level2 = 1'b0;
  assign prefetch_request.buffer = walk_point_q.q[1:0];
  assign prefetch_request.top = walk_point_q.gy == 7'd0;
  assign prefetch_request.slot_y = walk_slot_q;
  assign prefetch_request.x_word = {1'b0, walk_word_q};
  assign prefetch_request.x_pixel = walk_pixel_q;
  assign prefetch_request.words = walk_sizes_q.band_words;
  assign prefetch_request.last = '0;

  kmc_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_hold | walk_take | (~walk_loaded_q & walk_frame_known) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      walk_point_q <= '0;
      walk_loaded_q <= 1'b0;
    end else if (walk_hold) begin
      walk_point_q <= resume_point;
      walk_loaded_q <= 1'b0;
    end else if (!walk_loaded_q) begin
      walk_loaded_q <= 1'b1;
    end else if (walk_row_end && walk_frame_end) begin
      walk_point_q.frame <= walk_point_q.frame + 16'd1;
      walk_point_q.base_row <= walk_point_q.base_row + 16'(walk_height_q);
      walk_point_q.base_slot <= slot_add(walk_point_q.base_slot, 6'(mod12(walk_height_q)));
      walk_point_q.gy <= '0;
      walk_point_q.p <= '0;
      walk_point_q.q <= walk_point_q.q + 4'd1;
      walk_loaded_q <= 1'b0;
    end else if (walk_row_end) begin
      walk_point_q.gy <= walk_point_q.gy + 7'd1;
      walk_point_q.p <= '0;
      walk_point_q.q <= walk_point_q.q + 4'd1;
    end else begin
      walk_point_q.p <= walk_point_q.p + 8'd1;
      walk_point_q.q <= walk_point_q.q + 4'd1;
    end
  end

  // Frame values and the running position of the walk.
  always_ff @(posedge walk_clock) begin
    logic [9:0] x;
    if (!walk_loaded_q) begin
      x = walk_alone ? 10'({walk_point_q.p, 2'b00}) : 10'({walk_point_q.p, 2'b00} * ENGINES + 4 * ENGINE);
      walk_height_q <= walk_next_frame.height;
      walk_width_q <= walk_next_frame.width;
      walk_word_q <= div10(x);
      walk_pixel_q <= 4'(x - 10'(div10(x)) * 10'd10);
      walk_slot_q <= slot_add(walk_point_q.base_slot, 6'(mod12({walk_point_q.gy, 2'b00})));
    end else if (walk_row_end) begin
      walk_word_q <= 6'd0;
      walk_pixel_q <= walk_alone ? 4'd0 : 4'(4 * ENGINE);
      walk_slot_q <= slot_add(walk_slot_q, 6'sd4);
    end else begin
      x = 10'(walk_pixel_q) + (walk_alone ? 10'd4 : 10'(4 * ENGINES));
      walk_word_q <= walk_word_q + 6'(x >= 10'd10);
      walk_pixel_q <= (x >= 10'd10) ? 4'(x - 10'd10) : 4'(x);
    end
  end

  // READY POINTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else if (walk_hold) begin
      ready_q <= resume_point.q;
    end else if (buffer_params_write & ~level_active) begin
      ready_q <= ready_q + 4'd1;
    end
  end

  assign idle = (walk_q == 4'd12) & ~offset_valid_q & ~address_valid_q & (window_row_q == 3'd5) & ~row_valid_q
              & ~iteration_busy & ~sum_valid & ~solve_busy & ~solve_valid & ~reference_busy;

  // LEVEL WORK
  if (ENGINE == 0) begin : g_level
    kmc_flow_level u_level (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .level_go         (level_go),
      .level_row        (level_row),
      .active           (level_active),
      .done             (level_done),
      .lvl_valid        (lvl_rd_valid),
      .lvl_addr         (lvl_rd_addr),
      .reference_valid  (level_reference_valid),
      .reference_addr   (level_reference_addr),
      .level_rdata      (level_rdata),
      .request_valid    (level_request_valid),
      .request          (level_request),
      .request_ready    (reference_request_ready),
      .params_write     (buffer_params_write),
      .window_valid     (level_window_valid),
      .window_first     (level_window_first),
      .window_last      (level_window_last),
      .window_sum       (level_window_sum),
      .window_tag       (level_window_tag),
      .window_top       (level_window_top),
      .window_bottom    (level_window_bottom),
      .window_fx        (level_window_fx),
      .window_fy        (level_window_fy),
      .window_buffer    (level_window_buffer),
      .window_rotate    (level_window_rotate),
      .launch_tag       (sum_tag[2:0]),
      .launch_flow      (level_launch_flow),
      .launch_buffer    (level_launch_buffer),
      .launch_level     (level_launch_level),
      .solve_valid      (solve_valid),
      .solve_tag        (solve_tag[2:0]),
      .solve_flow       (solve_flow),
      .solve_flag       (solve_flag),
      .final_valid      (level_final_valid),
      .final_flow       (level_final),
      .start_req        (start_req),
      .start_addr       (start_addr),
      .start_grant      (start_grant),
      .gf_rdata         (gf_rdata)
    );
  end else begin : g_no_level
    assign level_active = 1'b0;
    assign level_done = 1'b0;
    assign lvl_rd_valid = '0;
    assign lvl_rd_addr = '0;
    assign level_request_valid = 1'b0;
    assign level_request = '0;
    assign level_window_valid = 1'b0;
    assign level_window_first = 1'b0;
    assign level_window_last = 1'b0;
    assign level_window_sum = '0;
    assign level_window_tag = '0;
    assign level_window_top = '0;
    assign level_window_bottom = '0;
    assign level_window_fx = '0;
    assign level_window_fy = '0;
    assign level_window_buffer = '0;
    assign level_window_rotate = 1'b0;
    assign level_launch_flow = '0;
    assign level_launch_buffer = '0;
    assign level_launch_level = '0;
    assign level_final_valid = 1'b0;
    assign level_final = '0;
    assign start_req = '0;
    assign start_addr = '0;
  end

  // CHECKS
  // The solve result of a context is back exactly when its next offset step needs it.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(walk_valid & (walk_round != 2'd0))
                   || (solve_valid & (solve_tag[1:0] == walk_context)))
    else $error("engine %0d: flow of context %0d not solved before its next read", ENGINE, walk_context);

  // Loop from a context's first band read to its next first read.
  for (genvar c = 0; c < 4; c++) begin : g_loop
    logic       first_read;
    logic [5:0] since_q;
    logic       running_q;

    assign first_read = (slot_cycle == 3'd0) & address_valid_q & (address_context_q == c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running_q <= 1'b0;
        since_q <= '0;
      end else if (first_read) begin
        running_q <= token_round_q[c] != 2'd2;
        since_q <= 6'd1;
      end else if (running_q && since_q != 6'd63) begin
        since_q <= since_q + 6'd1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(first_read & running_q) || (since_q <= 6'd24))
      else $error("engine %0d: level-0 loop of context %0d took %0d cycles", ENGINE, c, since_q);
  end

  // POINT BUFFER ORDER
  // With two engines a walk fills buffers in the pair or the solo order. A
  // context must find the point it takes, in its batch's order, and no fill
  // may touch that buffer before the context's last launch.
  if (ENGINES > 1) begin : g_buffer_check
    logic [3:0][8:0]  taken_point_q;    // {solo order, gx} of each buffer's last request
    logic [3:0][8:0]  filled_point_q;
    logic [3:0]       filled_valid_q;   // the buffer holds a level-0 point
    logic [3:0][7:0]  fill_count_q;     // writes and fill rotations of each buffer
    logic [3:0][7:0]  context_count_q;
    logic [3:0][7:0]  token_count_q;
    logic [7:0]       walk_gx;

    assign walk_gx = walk_alone ? walk_point_q.p : 8'(walk_point_q.p * ENGINES + ENGINE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_valid_q <= '0;
        fill_count_q <= '0;
      end else begin
        if (walk_take) begin
          taken_point_q[walk_point_q.q[1:0]] <= {walk_alone, walk_gx};
        end
        if (buffer_params_write) begin
          filled_valid_q[buffer_params_index] <= ~level_active;
          filled_point_q[buffer_params_index] <= taken_point_q[buffer_params_index];
        end
        for (int b = 0; b < 4; b++) begin
          if ((buffer_row_write & (buffer_row_index == b)) | (reference_rotate & (reference_rotate_buffer == b))
              | (buffer_params_write & (buffer_params_index == b))) begin
            fill_count_q[b] <= fill_count_q[b] + 8'd1;
          end
        end
      end
    end

    // Each context takes its buffer as the contexts load, one cycle after batch_go.
    for (genvar c = 0; c < 4; c++) begin : g_context
      logic       second;
      logic [1:0] buffer;
      logic [7:0] gx;

      assign second = 3'(batch_q.phase) + 3'(c) >= 3'd3;
      assign buffer = 2'(batch_q.q_first + 4'(second));
      assign gx = (alone ? batch_q.p_first : 8'(batch_q.p_first * ENGINES + ENGINE))
                + 8'(second ? (alone ? 1 : ENGINES) : 0);

      always_ff @(posedge clk) begin
        if (context_load_q) begin
          context_count_q[c] <= fill_count_q[buffer];
        end
        if (walk_step & (walk_context == c)) begin
          token_count_q[c] <= context_count_q[c];
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n)
                       context_load_q & (batch_q.p_first + 8'(second) < batch_q.points)
                       |-> filled_valid_q[buffer] & (filled_point_q[buffer] == {alone, gx}))
        else $error("engine %0d: context %0d takes buffer %0d holding point %0d of the %s order, not point %0d of the %s order",
                    ENGINE, c, buffer, filled_point_q[buffer][7:0], filled_point_q[buffer][8] ? "solo" : "pair",
                    gx, alone ? "solo" : "pair");
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     sum_valid & ~level_active
                     |-> fill_count_q[token_buffer_q[sum_tag[1:0]]] == token_count_q[sum_tag[1:0]])
      else $error("engine %0d: buffer %0d was filled again while context %0d still read it",
                  ENGINE, token_buffer_q[sum_tag[1:0]], sum_tag[1:0]);
  end

endmodule
