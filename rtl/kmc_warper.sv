// Tap warper that resamples the moving subframes at the per-pixel flow of the level-0 grid.
module kmc_warper
  import kmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FRAMES
  input  frame_t [3:0]          frame_table,
  input  row_t                  frames_started,

  // BAND READS
  output logic [5:0]            wrp_band_req,
  output logic [5:0][3:0]       wrp_band_macro,
  output logic [5:0][7:0]       wrp_band_addr,
  input  logic [5:0]            wrp_band_grant,
  input  logic [11:0][255:0]    band_rdata,
  input  row_t                  band_wr_row,
  input  logic [6:0]            band_wr_words,
  output row_t                  wrp_band_need,

  // GRID FLOW READS
  output logic [2:0]            wrp_gf_req,
  output logic [2:0][7:0]       wrp_gf_addr,
  input  logic [2:0]            wrp_gf_grant,
  input  logic [2:0][127:0]     gf_rdata,
  input  row_t                  g0_wr_row,
  input  logic [4:0]            g0_wr_words,
  output row_t                  wrp_g0_need,

  // WARPED-TAP RING
  input  row_t                  read_row,      // row the demodulator reads
  input  logic [6:0]            read_words,    // words of read_row it has finished

  // WARPED PIXELS
  output logic                  lane_valid,
  output logic [2:0]            lane_index,
  output logic [95:0]           lane_pixel,
  output logic [1:0]            lane_flags,    // {f2, f1}
  output logic                  lane_row_end
);

  // RING POSITION HELPERS
  function automatic logic [3:0] ring_add(input logic [3:0] position, input logic signed [2:0] delta);
    logic signed [5:0] sum;
    sum = $signed({2'b00, position}) + 6'(delta);
    if (sum < 0) begin
      return 4'(sum + 6'sd12);
    end else if (sum >= 6'sd12) begin
      return 4'(sum - 6'sd12);
    end
    return 4'(sum);
  endfunction

  // Running row mod 12 split into {(row div 3) mod 4, row mod 3}.
  function automatic logic [3:0] ring_split(input logic [3:0] position);
    case (position)
      4'd0:    return {2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd2};
      4'd3:    return {2'd1, 2'd0};
      4'd4:    return {2'd1, 2'd1};
      4'd5:    return {2'd1, 2'd2};
      4'd6:    return {2'd2, 2'd0};
      4'd7:    return {2'd2, 2'd1};
      4'd8:    return {2'd2, 2'd2};
      4'd9:    return {2'd3, 2'd0};
      4'd10:   return {2'd3, 2'd1};
      default: return {2'd3, 2'd2};
    endcase
  endfunction

  function automatic logic signed [4:0] saturate(input row_t difference);
    if ($signed(difference) < -16'sd8) begin
      return -5'sd8;
    end else if ($signed(difference) > 16'sd7) begin
      return 5'sd7;
    end
    return 5'(difference);
  endfunction

  // PROGRESS INPUTS
  // Progress comes from far units, so it is registered once. Old progress
  // only delays a read.
  row_t       band_row_q;
  logic [6:0] band_words_q;
  row_t       grid_row_q;
  logic [4:0] grid_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_row_q <= '0;
      band_words_q <= '0;
      grid_row_q <= '0;
      grid_words_q <= '0;
    end else begin
      band_row_q <= band_wr_row;
      band_words_q <= band_wr_words;
      grid_row_q <= g0_wr_row;
      grid_words_q <= g0_wr_words;
    end
  end

  // FRAME AND ROW STATE
  logic       start;
  logic       row_done;
  logic       frame_done;
  logic       flush;
  logic       row_step;

  logic       running_q;
  row_t       frame_q;
  logic [9:0] width_q;
  logic [8:0] height_q;
  logic [7:0] threshold_q;
  logic [5:0] band_last_q;     // W/10 - 1
  logic [8:0] y_q;
  row_t       run_y_q;         // running row of y
  logic [3:0] ring_q;          // run_y mod 12
  logic [6:0] gy_q;
  row_t       run_g_q;         // running level-0 grid row of gy
  logic [1:0] wy_q;            // weight of the lower grid row

  frame_t     entry;
  logic [6:0] entry_fifths;    // W/8 = 5 (W/40)
  logic [3:0] entry_units;     // W/40

  assign entry = frame_table[frame_q[1:0]];
  assign entry_fifths = entry.width[9:3];
  assign entry_units = 4'((15'(entry_fifths) * 15'd205) >> 10);
  assign start = ~running_q & ($signed(frames_started - frame_q) > 16'sd0);
  assign frame_done = row_done & (y_q == height_q - 9'd1);
  assign flush = start | row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= start | (running_q & ~frame_done);
    end
  end

  logic config_clock;

  kmc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    width_q <= entry.width;
    height_q <= entry.height;
    threshold_q <= entry.threshold;
    band_last_q <= {entry_units, 2'b00} - 6'd1;
  end

  logic row_clock;

  assign row_step = row_done | start;

  kmc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  // The lower grid row has no weight on a grid row and folds onto the upper
  // one at the last grid row.
  logic [6:0] gy_next;

  assign gy_next = (y_q[1:0] == 2'd3) ? gy_q + 7'd1 : gy_q;

  always_ff @(posedge row_clock) begin
    if (!rst_n) begin
      frame_q <= '0;
      y_q <= '0;
      run_y_q <= '0;
      ring_q <= '0;
      gy_q <= '0;
      run_g_q <= '0;
      wy_q <= '0;
    end else if (start) begin
      y_q <= '0;
      gy_q <= '0;
      wy_q <= '0;
    end else begin
      wy_q <= (gy_next == height_q[8:2] - 7'd1) ? 2'd0 : y_q[1:0] + 2'd1;
      frame_q <= frame_done ? frame_q + 16'd1 : frame_q;
      y_q <= y_q + 9'd1;
      run_y_q <= run_y_q + 16'd1;
      ring_q <= (ring_q == 4'd11) ? 4'd0 : ring_q + 4'd1;
      gy_q <= gy_next;
      run_g_q <= (y_q[1:0] == 2'd3) ? run_g_q + 16'd1 : run_g_q;
    end
  end

  logic [1:0] wy;
  logic       lower_row;

  assign wy = wy_q;
  assign lower_row = wy_q != 2'd0;

  // RING DISTANCES
  // The distances come from registers and lag a row change by one cycle, so
  // nothing is read in the cycle after a change.
  logic signed [4:0] band_distance_q;    // run_y - band_wr_row, saturated
  logic signed [4:0] grid_distance_q;    // run_g - g0_wr_row, saturated
  logic signed [4:0] write_distance_q;   // run_y - 2 - read_row, saturated
  logic              settle_q;

  always_ff @(posedge clk) begin
    band_distance_q <= saturate(run_y_q - band_row_q);
    grid_distance_q <= saturate(run_g_q - grid_row_q);
    write_distance_q <= saturate(run_y_q - 16'd2 - read_row);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 1'b1;
    end else begin
      settle_q <= flush;
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrp_band_need <= '0;
    end else if (running_q & (y_q < 9'd2)) begin
      wrp_band_need <= run_y_q - {7'd0, y_q};
    end else if (running_q) begin
      wrp_band_need <= run_y_q - 16'd2;
    end else begin
      wrp_band_need <= run_y_q;
    end
  end

  assign wrp_g0_need = run_g_q;

  // PIPELINE CONTROL
  logic valid_g_q;
  logic valid_x1_q;
  logic valid_x2_q;
  logic valid_b_q;
  logic valid_h_q;
  logic phase_h_q;
  logic issued_q;        // every pixel of the row has left the counter

  logic move_p;
  logic move_g;
  logic move_x1;
  logic move_x2;
  logic move_b;
  logic grid_ready;
  logic band_ready;

  assign move_p = running_q & ~issued_q & ~valid_g_q;
  assign move_g = valid_g_q & grid_ready & ~valid_x1_q;
  assign move_x1 = valid_x1_q & ~valid_x2_q;
  assign move_x2 = valid_x2_q & ~valid_b_q;
  assign move_b = valid_b_q & band_ready & (~valid_h_q | phase_h_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_g_q <= 1'b0;
      valid_x1_q <= 1'b0;
      valid_x2_q <= 1'b0;
      valid_b_q <= 1'b0;
      valid_h_q <= 1'b0;
      phase_h_q <= 1'b0;
    end else begin
      valid_g_q <= move_p | (valid_g_q & ~move_g);
      valid_x1_q <= move_g | (valid_x1_q & ~move_x1);
      valid_x2_q <= move_x1 | (valid_x2_q & ~move_x2);
      valid_b_q <= move_x2 | (valid_b_q & ~move_b);
      valid_h_q <= move_b | (valid_h_q & ~phase_h_q);
      phase_h_q <= valid_h_q & ~phase_h_q;
    end
  end

  // PIXEL COUNTER
  logic       count_clock;
  logic [9:0] x_q;
  logic [5:0] column_word_q;     // x div 10
  logic [3:0] column_lane_q;     // x mod 10

  kmc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (move_p | flush | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n || flush) begin
      x_q <= '0;
      column_word_q <= '0;
      column_lane_q <= '0;
      issued_q <= 1'b0;
    end else begin
      x_q <= x_q + 10'd1;
      column_word_q <= (column_lane_q == 4'd9) ? column_word_q + 6'd1 : column_word_q;
      column_lane_q <= (column_lane_q == 4'd9) ? 4'd0 : column_lane_q + 4'd1;
      issued_q <= x_q == width_q - 10'd1;
    end
  end

  // GRID STAGE
  // The last grid column folds onto itself, so its right weight is dropped.
  logic       advance;
  logic       g_clock;
  logic [9:0] g_x_q;
  logic [5:0] g_word_q;
  logic [3:0] g_lane_q;
  logic [1:0] g_wx_q;

  assign advance = move_p & (x_q[1:0] == 2'd0) & (x_q != 10'd0);

  kmc_clock_gate u_g_gate (
    .clk         (clk),
    .enable      (move_p),
    .test_enable (scan_en),
    .gated_clock (g_clock)
  );

  always_ff @(posedge g_clock) begin
    g_x_q <= x_q;
    g_word_q <= column_word_q;
    g_lane_q <= column_lane_q;
    g_wx_q <= (x_q[9:2] == width_q[9:2] - 8'd1) ? 2'd0 : x_q[1:0];
  end

  logic [2:0][21:0] column_left;
  logic [2:0][21:0] column_right;
  logic [2:0]       left_valid;
  logic [2:0]       right_valid;
  logic [1:0][4:0]  grid_ready_words;

  for (genvar row = 0; row < 2; row++) begin : g_grid_ready
    logic signed [5:0] distance;

    assign distance = 6'(grid_distance_q) + 6'(row);
    assign grid_ready_words[row] = settle_q ? 5'd0
                                 : (distance < 0) ? 5'd31
                                 : (distance == 0) ? grid_words_q
                                 : 5'd0;
  end

  for (genvar k = 0; k < 3; k++) begin : g_grid
    kmc_warp_gridflow u_gridflow (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .flush        (flush),
      .active       ({running_q & lower_row, running_q}),
      .wy           (wy),
      .first_slot   (run_g_q[1:0]),
      .points       (width_q[9:2]),
      .ready_words  (grid_ready_words),
      .advance      (advance),
      .column_left  (column_left[k]),
      .column_right (column_right[k]),
      .left_valid   (left_valid[k]),
      .right_valid  (right_valid[k]),
      .req          (wrp_gf_req[k]),
      .req_addr     (wrp_gf_addr[k]),
      .grant        (wrp_gf_grant[k]),
      .rdata        (gf_rdata[k])
    );
  end

  assign grid_ready = (&left_valid) & ((g_wx_q == 2'd0) | (&right_valid));

  // FLOW INTERPOLATION
  // Each grid column already holds the blend of its two grid rows, so the
  // pixel takes the horizontal blend of two columns, 16 times its flow.
  logic              x1_clock;
  logic [9:0]        x1_x_q;
  logic [5:0]        x1_word_q;
  logic [3:0]        x1_lane_q;
  logic [2:0][14:0]  x1_sum_u_q;
  logic [2:0][11:0]  x1_sum_v_q;
  logic [2:0]        x1_flag_q;
  logic [2:0]        column_weight;

  assign column_weight = 3'd4 - {1'b0, g_wx_q};

  kmc_clock_gate u_x1_gate (
    .clk         (clk),
    .enable      (move_g),
    .test_enable (scan_en),
    .gated_clock (x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_x_q <= g_x_q;
    x1_word_q <= g_word_q;
    x1_lane_q <= g_lane_q;
    for (int k = 0; k < 3; k++) begin
      x1_sum_u_q[k] <= 15'($signed({1'b0, column_weight}) * $signed(column_left[k][11:0])
                         + $signed({1'b0, g_wx_q}) * $signed(column_right[k][11:0]));
      x1_sum_v_q[k] <= 12'($signed({1'b0, column_weight}) * $signed(column_left[k][20:12])
                         + $signed({1'b0, g_wx_q}) * $signed(column_right[k][20:12]));
      x1_flag_q[k] <= column_left[k][21] | ((g_wx_q != 2'd0) & column_right[k][21]);
    end
  end

  // ROUNDED PIXEL FLOW
  logic             x2_clock;
  logic [9:0]       x2_x_q;
  logic [5:0]       x2_word_q;
  logic [3:0]       x2_lane_q;
  logic [2:0][9:0]  x2_fu_q;
  logic [2:0][6:0]  x2_fv_q;
  logic [2:0]       x2_flag_q;

  kmc_clock_gate u_x2_gate (
    .clk         (clk),
    .enable      (move_x1),
    .test_enable (scan_en),
    .gated_clock (x2_clock)
  );

  always_ff @(posedge x2_clock) begin
    x2_x_q <= x1_x_q;
    x2_word_q <= x1_word_q;
    x2_lane_q <= x1_lane_q;
    x2_flag_q <= x1_flag_q;
    for (int k = 0; k < 3; k++) begin
      x2_fu_q[k] <= 10'(($signed(x1_sum_u_q[k]) + 15'sd8) >>> 4);
      x2_fv_q[k] <= 7'(($signed(x1_sum_v_q[k]) + 12'sd8) >>> 4);
    end
  end

  // SOURCE GEOMETRY
  logic [2:0][5:0]  geo_word;
  logic [2:0][3:0]  geo_lane;
  logic [2:0]       geo_pair;
  logic [2:0][3:0]  geo_ax;
  logic [2:0][3:0]  geo_ay;
  logic [2:0][2:0]  geo_row;        // upper source row against y
  logic [2:0]       geo_single;     // both source rows are one row
  logic [2:0][3:0]  geo_upper;      // ring positions of the two rows
  logic [2:0][3:0]  geo_lower;
  logic [2:0][8:0]  geo_abs_u;
  logic [2:0][5:0]  geo_abs_v;

  for (genvar k = 0; k < 3; k++) begin : g_geometry
    logic signed [5:0]  du;
    logic signed [2:0]  dv;
    logic signed [11:0] x0;
    logic signed [6:0]  offset;
    logic signed [2:0]  carry;
    logic [3:0]         lane;
    logic               left;
    logic               right;
    logic signed [10:0] y0;
    logic               top;
    logic               bottom;
    logic signed [2:0]  row;

    assign du = $signed(x2_fu_q[k][9:4]);
    assign dv = $signed(x2_fv_q[k][6:4]);
    assign x0 = $signed({2'b00, x2_x_q}) + 12'(du);
    assign left = x0 < 0;
    assign right = x0 >= $signed({2'b00, width_q}) - 12'sd1;
    assign offset = $signed({3'b000, x2_lane_q}) + 7'(du);

    always_comb begin
      if (offset < -7'sd10) begin
        carry = -3'sd2;
        lane = 4'(offset + 7'sd20);
      end else if (offset < 7'sd0) begin
        carry = -3'sd1;
        lane = 4'(offset + 7'sd10);
      end else if (offset < 7'sd10) begin
        carry = 3'sd0;
        lane = 4'(offset);
      end else if (offset < 7'sd20) begin
        carry = 3'sd1;
        lane = 4'(offset - 7'sd10);
      end else begin
        carry = 3'sd2;
        lane = 4'(offset - 7'sd20);
      end
    end

    assign geo_word[k] = left ? 6'd0 : right ? band_last_q : x2_word_q + 6'(carry);
    assign geo_lane[k] = left ? 4'd0 : right ? 4'd9 : lane;
    assign geo_pair[k] = ~left & ~right & (lane == 4'd9);
    assign geo_ax[k] = (left | right) ? 4'd0 : x2_fu_q[k][3:0];

    assign y0 = $signed({2'b00, y_q}) + 11'(dv);
    assign top = y0 < 0;
    assign bottom = y0 >= $signed({2'b00, height_q}) - 11'sd1;
    assign row = top ? -3'($signed({1'b0, y_q[1:0]}))
               : bottom ? 3'(height_q - 9'd1 - y_q)
               : dv;

    assign geo_row[k] = row;
    assign geo_single[k] = top | bottom;
    assign geo_ay[k] = (top | bottom) ? 4'd0 : x2_fv_q[k][3:0];
    assign geo_upper[k] = ring_add(ring_q, row);
    assign geo_lower[k] = ring_add(ring_q, row + 3'sd1);
    assign geo_abs_u[k] = x2_fu_q[k][9] ? 9'(-$signed(x2_fu_q[k])) : x2_fu_q[k][8:0];
    assign geo_abs_v[k] = x2_fv_q[k][6] ? 6'(-$signed(x2_fv_q[k])) : x2_fv_q[k][5:0];
  end

  // BAND STAGE
  logic             b_clock;
  logic [9:0]       b_x_q;
  logic [5:0]       b_word_q;
  logic [3:0]       b_lane_q;
  logic             b_row_end_q;
  logic [2:0][5:0]  b_src_word_q;
  logic [2:0][3:0]  b_src_lane_q;
  logic [2:0]       b_pair_q;
  logic [2:0][3:0]  b_ax_q;
  logic [2:0][3:0]  b_ay_q;
  logic [2:0][2:0]  b_row_q;
  logic [2:0]       b_single_q;
  logic [2:0][3:0]  b_upper_q;
  logic [2:0][3:0]  b_lower_q;
  logic [2:0][8:0]  b_abs_u_q;
  logic [2:0][5:0]  b_abs_v_q;
  logic [2:0]       b_flag_q;

  kmc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (move_x2),
    .test_enable (scan_en),
    .gated_clock (b_clock)
  );

  always_ff @(posedge b_clock) begin
    b_x_q <= x2_x_q;
    b_word_q <= x2_word_q;
    b_lane_q <= x2_lane_q;
    b_row_end_q <= x2_x_q == width_q - 10'd1;
    b_src_word_q <= geo_word;
    b_src_lane_q <= geo_lane;
    b_pair_q <= geo_pair;
    b_ax_q <= geo_ax;
    b_ay_q <= geo_ay;
    b_row_q <= geo_row;
    b_single_q <= geo_single;
    b_upper_q <= geo_upper;
    b_lower_q <= geo_lower;
    b_abs_u_q <= geo_abs_u;
    b_abs_v_q <= geo_abs_v;
    b_flag_q <= x2_flag_q;
  end

  // Streams 0 to 5 carry the two source rows of each moving subframe, and
  // the reference taps share the port of stream 1.
  logic [6:0]             stream_hit;
  logic [6:0][23:0]       stream_left;
  logic [6:0][23:0]       stream_right;
  logic [6:0]             stream_req;
  logic [6:0][1:0]        stream_source;
  logic [6:0][7:0]        stream_addr;
  logic [6:0]             stream_grant;

  function automatic logic [6:0] ready_words(input logic signed [4:0] distance,
                                             input logic signed [2:0] row,
                                             input logic [6:0] words);
    logic signed [5:0] sum;
    sum = 6'(distance) + 6'(row);
    if (sum < 0) begin
      return 7'd64;
    end else if (sum == 0) begin
      return words;
    end
    return 7'd0;
  endfunction

  for (genvar q = 0; q < 7; q++) begin : g_stream
    localparam int K = q / 2;
    localparam int GROUP = (q == 6) ? 1 : (K == 0) ? 0 : K + 1;

    logic       need;
    logic [2:0] row;
    logic [5:0] word;
    logic [3:0] lane;
    logic       pair;
    logic [3:0] position;
    logic [3:0] split;

    if (q == 6) begin : g_reference
      assign need = valid_b_q;
      assign row = 3'd0;
      assign word = b_word_q;
      assign lane = b_lane_q;
      assign pair = 1'b0;
      assign position = ring_q;
    end else if (q % 2 == 0) begin : g_upper
      assign need = valid_b_q;
      assign row = b_row_q[K];
      assign word = b_src_word_q[K];
      assign lane = b_src_lane_q[K];
      assign pair = b_pair_q[K];
      assign position = b_upper_q[K];
    end else begin : g_lower
      assign need = valid_b_q & ~b_single_q[K];
      assign row = b_row_q[K] + 3'd1;
      assign word = b_src_word_q[K];
      assign lane = b_src_lane_q[K];
      assign pair = b_pair_q[K];
      assign position = b_lower_q[K];
    end

    assign split = ring_split(position);

    kmc_warp_stream u_stream (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .flush       (flush),
      .need        (need),
      .need_row    (row),
      .need_word   (word),
      .need_lane   (lane),
      .need_pair   (pair),
      .need_slot   (split[3:2]),
      .need_source (split[1:0]),
      .last_word   (band_last_q),
      .ready_words (settle_q ? 7'd0 : ready_words(band_distance_q, row, band_words_q)),
      .hit         (stream_hit[q]),
      .pixel_left  (stream_left[q]),
      .pixel_right (stream_right[q]),
      .req         (stream_req[q]),
      .req_source  (stream_source[q]),
      .req_addr    (stream_addr[q]),
      .grant       (stream_grant[q]),
      .rdata       ({band_rdata[3 * GROUP + 2][239:0],
                     band_rdata[3 * GROUP + 1][239:0],
                     band_rdata[3 * GROUP][239:0]})
    );
  end

  // PORTS
  for (genvar q = 0; q < 6; q++) begin : g_port
    localparam int K = q / 2;
    localparam int GROUP = (K == 0) ? 0 : K + 1;

    if (q == 1) begin : g_shared
      assign wrp_band_req[q] = stream_req[q] | stream_req[6];
      assign wrp_band_macro[q] = stream_req[q] ? {2'd0, stream_source[q]}
                                               : 4'd3 + {2'd0, stream_source[6]};
      assign wrp_band_addr[q] = stream_req[q] ? stream_addr[q] : stream_addr[6];
      assign stream_grant[q] = wrp_band_grant[q] & stream_req[q];
      assign stream_grant[6] = wrp_band_grant[q] & ~stream_req[q];
    end else begin : g_own
      assign wrp_band_req[q] = stream_req[q];
      assign wrp_band_macro[q] = 4'(3 * GROUP) + {2'd0, stream_source[q]};
      assign wrp_band_addr[q] = stream_addr[q];
      assign stream_grant[q] = wrp_band_grant[q];
    end
  end

  // WRITE RING AND MOTION FLAGS
  logic write_ok;
  logic [2:0] motion;

  assign write_ok = (write_distance_q < 0)
                  | ((write_distance_q == 0) & ({1'b0, b_x_q[9:3]} < {1'b0, read_words}));
  assign band_ready = (&stream_hit) & ((b_x_q[2:0] != 3'd7) | write_ok);

  for (genvar k = 0; k < 3; k++) begin : g_motion
    assign motion[k] = ({1'b0, b_abs_u_q[k]} + {4'd0, b_abs_v_q[k]}) > {2'd0, threshold_q};
  end

  // TAP STAGE
  logic              h_clock;
  logic [2:0][3:0]   h_ax_q;
  logic [2:0][3:0]   h_ay_q;
  logic [2:0][23:0]  h_upper_left_q;
  logic [2:0][23:0]  h_upper_right_q;
  logic [2:0][23:0]  h_lower_left_q;
  logic [2:0][23:0]  h_lower_right_q;
  logic [23:0]       h_reference_q;
  logic [1:0]        h_flags_q;
  logic [2:0]        h_index_q;
  logic              h_row_end_q;

  kmc_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (move_b),
    .test_enable (scan_en),
    .gated_clock (h_clock)
  );

  always_ff @(posedge h_clock) begin
    for (int k = 0; k < 3; k++) begin
      h_ax_q[k] <= b_ax_q[k];
      h_ay_q[k] <= b_ay_q[k];
      h_upper_left_q[k] <= stream_left[2 * k];
      h_upper_right_q[k] <= stream_right[2 * k];
      h_lower_left_q[k] <= stream_left[2 * k + 1];
      h_lower_right_q[k] <= stream_right[2 * k + 1];
    end
    h_reference_q <= stream_left[6];
    h_flags_q <= {b_flag_q[1] | b_flag_q[2] | motion[1] | motion[2], b_flag_q[0] | motion[0]};
    h_index_q <= b_x_q[2:0];
    h_row_end_q <= b_row_end_q;
  end

  // Tap A is resampled in the first cycle of a pixel and tap B in the second.
  // Both blends are written as base plus weight times difference, with each
  // difference taken one stage ahead of its product.
  logic                     s_clock;
  logic                     valid_s_q;
  logic                     phase_s_q;
  logic [2:0][11:0]         s_upper_left_q;
  logic [2:0][12:0]         s_upper_step_q;
  logic [2:0][11:0]         s_lower_left_q;
  logic [2:0][12:0]         s_lower_step_q;
  logic [2:0][3:0]          s_ax_q;
  logic [2:0][3:0]          s_ay_q;
  logic [23:0]              s_reference_q;
  logic [1:0]               s_flags_q;
  logic [2:0]               s_index_q;
  logic                     s_row_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s_q <= 1'b0;
      phase_s_q <= 1'b0;
    end else begin
      valid_s_q <= valid_h_q;
      phase_s_q <= phase_h_q;
    end
  end

  kmc_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (valid_h_q),
    .test_enable (scan_en),
    .gated_clock (s_clock)
  );

  always_ff @(posedge s_clock) begin
    for (int k = 0; k < 3; k++) begin
      logic [11:0] upper_left;
      logic [11:0] upper_right;
      logic [11:0] lower_left;
      logic [11:0] lower_right;

      upper_left = phase_h_q ? h_upper_left_q[k][23:12] : h_upper_left_q[k][11:0];
      upper_right = phase_h_q ? h_upper_right_q[k][23:12] : h_upper_right_q[k][11:0];
      lower_left = phase_h_q ? h_lower_left_q[k][23:12] : h_lower_left_q[k][11:0];
      lower_right = phase_h_q ? h_lower_right_q[k][23:12] : h_lower_right_q[k][11:0];
      s_upper_left_q[k] <= upper_left;
      s_upper_step_q[k] <= {1'b0, upper_right} - {1'b0, upper_left};
      s_lower_left_q[k] <= lower_left;
      s_lower_step_q[k] <= {1'b0, lower_right} - {1'b0, lower_left};
    end
    s_ax_q <= h_ax_q;
    s_ay_q <= h_ay_q;
    s_reference_q <= h_reference_q;
    s_flags_q <= h_flags_q;
    s_index_q <= h_index_q;
    s_row_end_q <= h_row_end_q;
  end

  logic                     t_clock;
  logic                     valid_t_q;
  logic                     phase_t_q;
  logic [2:0][15:0]         t_upper_q;
  logic [2:0][15:0]         t_lower_q;
  logic [2:0][3:0]          t_ay_q;
  logic [23:0]              t_reference_q;
  logic [1:0]               t_flags_q;
  logic [2:0]               t_index_q;
  logic                     t_row_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_t_q <= 1'b0;
      phase_t_q <= 1'b0;
    end else begin
      valid_t_q <= valid_s_q;
      phase_t_q <= phase_s_q;
    end
  end

  kmc_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (valid_s_q),
    .test_enable (scan_en),
    .gated_clock (t_clock)
  );

  always_ff @(posedge t_clock) begin
    for (int k = 0; k < 3; k++) begin
      t_upper_q[k] <= 16'($signed({1'b0, s_upper_left_q[k], 4'd0})
                        + $signed(s_upper_step_q[k]) * $signed({1'b0, s_ax_q[k]}));
      t_lower_q[k] <= 16'($signed({1'b0, s_lower_left_q[k], 4'd0})
                        + $signed(s_lower_step_q[k]) * $signed({1'b0, s_ax_q[k]}));
    end
    t_ay_q <= s_ay_q;
    t_reference_q <= s_reference_q;
    t_flags_q <= s_flags_q;
    t_index_q <= s_index_q;
    t_row_end_q <= s_row_end_q;
  end

  logic                     v_clock;
  logic                     valid_v_q;
  logic                     phase_v_q;
  logic [2:0][15:0]         v_upper_q;
  logic [2:0][16:0]         v_step_q;
  logic [2:0][3:0]          v_ay_q;
  logic [23:0]              v_reference_q;
  logic [1:0]               v_flags_q;
  logic [2:0]               v_index_q;
  logic                     v_row_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_v_q <= 1'b0;
      phase_v_q <= 1'b0;
    end else begin
      valid_v_q <= valid_t_q;
      phase_v_q <= phase_t_q;
    end
  end

  kmc_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (valid_t_q),
    .test_enable (scan_en),
    .gated_clock (v_clock)
  );

  always_ff @(posedge v_clock) begin
    for (int k = 0; k < 3; k++) begin
      v_upper_q[k] <= t_upper_q[k];
      v_step_q[k] <= {1'b0, t_lower_q[k]} - {1'b0, t_upper_q[k]};
      v_ay_q[k] <= t_ay_q[k];
    end
    v_reference_q <= t_reference_q;
    v_flags_q <= t_flags_q;
    v_index_q <= t_index_q;
    v_row_end_q <= t_row_end_q;
  end

  logic [2:0][11:0] tap;

  for (genvar k = 0; k < 3; k++) begin : g_tap
    logic [21:0] sum;

    assign sum = 22'($signed({1'b0, v_upper_q[k], 4'd0})
                     + $signed(v_step_q[k]) * $signed({1'b0, v_ay_q[k]})
                     + 22'sd128);
    assign tap[k] = sum[19:8];
  end

  logic             a_clock;
  logic [2:0][11:0] tap_a_q;

  kmc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (valid_v_q & ~phase_v_q),
    .test_enable (scan_en),
    .gated_clock (a_clock)
  );

  always_ff @(posedge a_clock) begin
    tap_a_q <= tap;
  end

  // WARPED PIXEL
  assign lane_valid = valid_v_q & phase_v_q;
  assign lane_index = v_index_q;
  assign lane_pixel = {tap[2], tap_a_q[2], tap[1], tap_a_q[1], v_reference_q, tap[0], tap_a_q[0]};
  assign lane_flags = v_flags_q;
  assign lane_row_end = v_row_end_q;

  assign row_done = move_b & b_row_end_q;

endmodule
