// Reference windows read, turned into template and gradient rows, and reduced to the Hessian.
module kmc_flow_reference #(
  parameter bit LEVELS = 1'b1                // the unit also reads level windows (engine 0)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // POINT REQUEST
  input  logic                               request_valid,
  input  kmc_flow_pkg::reference_request_t   request,
  output logic                               request_ready,

  // BAND READS, ISSUED INTO THE STREAM REGISTERS
  input  logic                               band_issue,
  output logic [2:0]                         band_valid,
  output logic [2:0][7:0]                    band_addr,
  output logic [2:0][2:0]                    band_row,
  output logic [2:0]                         band_word,
  output logic [2:0]                         band_last,
  output logic [6:0]                         lane_word,
  output logic [6:0][3:0]                    lane_pixel,
  input  logic [2:0][6:0][12:0]              lanes,
  input  logic [2:0]                         lanes_done,
  input  logic [2:0][2:0]                    lanes_row,

  // LEVEL READS ON THE S1 LEVEL MACRO
  output logic                               level_valid,
  output logic [10:0]                        level_addr,
  input  logic [38:0]                        level_rdata,

  // POINT BUFFER WRITES
  output logic                               row_write,
  output logic [1:0]                         row_buffer,
  output kmc_flow_pkg::window_row_t          row_data,
  output logic                               row_rotate,     // turns the buffer for the Hessian passes
  output logic [1:0]                         rotate_buffer,
  input  kmc_flow_pkg::window_row_t          buffer_row,     // row 0 of that buffer
  output logic                               params_write,
  output logic [1:0]                         params_buffer,
  output kmc_flow_pkg::point_params_t        params,
  output logic                               busy
);

  import kmc_flow_pkg::*;

  // SOURCE
  logic request_level;
  logic plan_level;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    WAIT,
    CONVERT
  } state_t;

  state_t     state_q;
  logic [2:0] count_q;          // drain cycles, conversion steps
  logic       hessian_busy;
  logic       passing_q;         // Hessian passes over the point buffer
  logic       all_issued;

  assign request_ready = (state_q == IDLE);
  assign request_level = LEVELS & request.level_source;

  // PLAN
  logic               plan_clock;
  reference_request_t plan_q;
  logic [6:0][1:0]    row_stream_q;        // stream of each logical row (band)
  logic [6:0][2:0]    row_distinct_q;      // distinct row of each logical row
  logic [2:0][1:0]    stream_rows_q;       // distinct rows on each stream
  logic [2:0][1:0]    stream_first_q;      // first distinct row on each stream
  logic [6:0][1:0]    row_quarter_q;       // band quarter of each distinct row
  logic               two_words_q;
  logic [6:0]         first_word_q;
  logic [1:0]         level_words_q;       // words of a level row, less one
  logic [6:0]         plan_word;
  logic [6:0][3:0]    plan_pixel;

  logic [3:0]      slot_low;
  logic [6:0][2:0] distinct;
  band_column_t    band_first;
  band_column_t    band_end;
  level_column_t   level_first;
  level_column_t   level_end;

  assign slot_low = request.top ? request.slot_y : slot_add(request.slot_y, -6'sd3);

  // WINDOW COLUMNS X - 3 TO X + 3
  // A column's word is X's word less one, the same or plus one, so the row
  // clamps are decided once for those three words and picked per column.
  band_column_t [6:0]  band_columns;
  level_column_t [6:0] level_columns;

  always_comb begin
    logic [2:0][5:0] band_word;
    logic [2:0]      band_over;       // word at or past the row end
    logic [2:0][6:0] level_word;
    logic [2:0]      level_after;     // word past the last one
    logic [2:0]      level_at;        // word is the last one
    for (int c = 0; c < 3; c++) begin
      band_word[c] = 6'(request.x_word[5:0] + 6'(c) - 6'd1);
      band_over[c] = 8'({2'b00, request.x_word[5:0]}) + 8'(c) >= 8'({1'b0, request.words}) + 8'd1;
      level_word[c] = 7'(request.x_word + 7'(c) - 7'd1);
      level_after[c] = 9'({2'b00, request.x_word}) + 9'(c) > 9'({2'b00, request.last.word}) + 9'd1;
      level_at[c] = 9'({2'b00, request.x_word}) + 9'(c) == 9'({2'b00, request.last.word}) + 9'd1;
    end
    for (int t = 0; t < 7; t++) begin
      logic signed [4:0] position;
      logic [1:0]        band_carry;      // 0, 1, 2 for -1, 0, +1
      logic [1:0]        level_carry;
      logic [1:0]        level_pixel;
      position = $signed({1'b0, request.x_pixel}) + 5'(t - 3);
      band_carry = (position < 5'sd0) ? 2'd0 : (position < 5'sd10) ? 2'd1 : 2'd2;
      if (band_carry == 2'd0 && request.x_word[5:0] == 6'd0) begin
        band_columns[t].word = 6'd0;
        band_columns[t].pixel = 4'd0;
      end else if (band_over[band_carry]) begin
        band_columns[t].word = 6'(request.words - 7'd1);
        band_columns[t].pixel = 4'd9;
      end else begin
        band_columns[t].word = band_word[band_carry];
        band_columns[t].pixel = 4'(position + 5'sd10 - 5'(5'd10 * 5'(band_carry)));
      end
      position = $signed({3'b000, request.x_pixel[1:0]}) + 5'(t - 3);
      level_carry = (position < 5'sd0) ? 2'd0 : (position < 5'sd3) ? 2'd1 : 2'd2;
      level_pixel = 2'(position + 5'sd3 - 5'(5'd3 * 5'(level_carry)));
      if (level_carry == 2'd0 && request.x_word == 7'd0) begin
        level_columns[t].word = 7'd0;
        level_columns[t].pixel = 2'd0;
      end else if (level_after[level_carry] || (level_at[level_carry] && level_pixel > request.last.pixel)) begin
        level_columns[t] = request.last;
      end else begin
        level_columns[t].word = level_word[level_carry];
        level_columns[t].pixel = level_pixel;
      end
    end
  end

  assign band_first = band_columns[0];
  assign band_end = band_columns[6];
  assign level_first = level_columns[0];
  assign level_end = level_columns[6];

  always_comb begin
    for (int q = 0; q < 7; q++) begin
      distinct[q] = (request.top && q < 3) ? 3'd0 : request.top ? 3'(q - 3) : 3'(q);
    end
  end

  kmc_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (request_valid & request_ready),
    .test_enable (scan_en),
    .gated_clock (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_q <= request;
    row_distinct_q <= distinct;
    for (int d = 0; d < 7; d++) begin
      row_quarter_q[d] <= slot_quarter(slot_add(slot_low, 6'(d)));
    end
    for (int q = 0; q < 7; q++) begin
      row_stream_q[q] <= slot_macro(slot_add(slot_low, 6'(distinct[q])));
    end
    for (int m = 0; m < 3; m++) begin
      logic [1:0] first;
      logic [2:0] rows;
      first = 2'((4'(m) + 4'd3 - 4'(slot_macro(slot_low))) % 4'd3);
      rows = request.top ? ((first == 2'd0) ? 3'd2 : 3'd1) : ((first == 2'd0) ? 3'd3 : 3'd2);
      stream_first_q[m] <= first;
      stream_rows_q[m] <= rows[1:0];
    end
    if (request_level) begin
      first_word_q <= level_first.word;
      level_words_q <= 2'(level_end.word - level_first.word);
      two_words_q <= 1'b0;
      for (int t = 0; t < 7; t++) begin
        plan_word[t] <= 1'b0;
        plan_pixel[t] <= {2'(level_columns[t].word - level_first.word), level_columns[t].pixel};
      end
    end else begin
      first_word_q <= {1'b0, band_first.word};
      level_words_q <= 2'd0;
      two_words_q <= band_end.word != band_first.word;
      for (int t = 0; t < 7; t++) begin
        plan_word[t] <= band_columns[t].word != band_first.word;
        plan_pixel[t] <= band_columns[t].pixel;
      end
    end
  end

  assign plan_level = LEVELS & plan_q.level_source;
  assign lane_word = plan_word;
  assign lane_pixel = plan_pixel;

  // BAND READS
  // Each stream walks its own rows, one word a reference cycle.
  logic [2:0][2:0] access_q;       // accesses issued on each stream
  logic [2:0]      stream_left;
  logic [2:0]      stream_end;       // nothing left after this cycle

  for (genvar m = 0; m < 3; m++) begin : g_band
    logic [2:0] total;
    logic [1:0] row_index;
    logic       word;
    logic [2:0] row;

    assign total = two_words_q ? {stream_rows_q[m], 1'b0} : {1'b0, stream_rows_q[m]};
    assign stream_left[m] = access_q[m] < total;
    assign stream_end[m] = access_q[m] + 3'd1 >= total;
    assign row_index = two_words_q ? access_q[m][2:1] : access_q[m][1:0];
    assign word = two_words_q & access_q[m][0];
    assign row = 3'(stream_first_q[m]) + 3'(row_index) * 3'd3;

    assign band_valid[m] = (state_q == READ) & ~plan_level & band_issue & stream_left[m];
    assign band_addr[m] = {row_quarter_q[row], 6'(first_word_q) + 6'(word)};
    assign band_row[m] = row;
    assign band_word[m] = word;
    assign band_last[m] = word == two_words_q;
  end

  // LEVEL READS
  logic [2:0] level_row_q;
  logic [1:0] level_word_q;
  logic       level_last;
  logic signed [3:0] level_offset;
  logic [3:0] level_slot;
  logic [6:0] level_column_word;

  assign level_offset = plan_q.top ? ((level_row_q < 3'd3) ? 4'sd0 : $signed({1'b0, level_row_q}) - 4'sd3)
                                   : $signed({1'b0, level_row_q}) - 4'sd3;
  assign level_slot = plan_q.level2 ? {1'b0, 3'(plan_q.slot_y[2:0] + 3'(level_offset))}
                                    : slot_add(plan_q.slot_y, 6'(level_offset));
  assign level_column_word = first_word_q + 7'(level_word_q);
  assign level_last = (level_row_q == 3'd6) & (level_word_q == level_words_q);
  assign level_valid = (state_q == READ) & plan_level;
  assign level_addr = plan_q.level2 ? {2'b11, level_slot[2:0], level_column_word[5:0]}
                                    : {level_slot, level_column_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= '0;
      level_row_q <= '0;
      level_word_q <= '0;
    end else if (state_q != READ) begin
      access_q <= '0;
      level_row_q <= '0;
      level_word_q <= '0;
    end else if (plan_level) begin
      level_word_q <= (level_word_q == level_words_q) ? 2'd0 : level_word_q + 2'd1;
      level_row_q <= (level_word_q == level_words_q) ? level_row_q + 3'd1 : level_row_q;
    end else if (band_issue) begin
      for (int m = 0; m < 3; m++) begin
        access_q[m] <= access_q[m] + 3'(stream_left[m]);
      end
    end
  end

  assign all_issued = plan_level ? level_last : (band_issue & (&stream_end));

  // LEVEL DATA
  // The read is registered into the engine's level port, so the macro is
  // accessed one cycle after the issue and its data come one cycle later.
  logic        level_access_q;
  logic        level_read_q;
  logic        level_capture_valid_q;
  logic        level_row_done_q;
  logic [2:0]  level_access_row_q;
  logic [2:0]  level_read_row_q;
  logic [2:0]  level_capture_row_q;
  logic [2:0]  level_done_row_q;
  logic [1:0]  level_access_word_q;
  logic [1:0]  level_read_word_q;
  logic [1:0]  level_capture_word_q;
  logic        level_access_last_q;
  logic        level_read_last_q;
  logic        level_capture_last_q;
  logic [2:0][12:0] level_capture_q;
  logic [6:0][12:0] level_row_q_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_access_q <= 1'b0;
      level_read_q <= 1'b0;
      level_capture_valid_q <= 1'b0;
      level_row_done_q <= 1'b0;
    end else begin
      level_access_q <= level_valid;
      level_read_q <= level_access_q;
      level_capture_valid_q <= level_read_q;
      level_row_done_q <= level_capture_valid_q & level_capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    level_access_row_q <= level_row_q;
    level_access_word_q <= level_word_q;
    level_access_last_q <= level_word_q == level_words_q;
    level_read_row_q <= level_access_row_q;
    level_read_word_q <= level_access_word_q;
    level_read_last_q <= level_access_last_q;
    level_capture_row_q <= level_read_row_q;
    level_capture_word_q <= level_read_word_q;
    level_capture_last_q <= level_read_last_q;
    level_done_row_q <= level_capture_row_q;
  end

  logic level_capture_clock;

  kmc_clock_gate u_level_capture_gate (
    .clk         (clk),
    .enable      (level_read_q),
    .test_enable (scan_en),
    .gated_clock (level_capture_clock)
  );

  always_ff @(posedge level_capture_clock) begin
    level_capture_q <= level_rdata;
  end

  for (genvar t = 0; t < 7; t++) begin : g_level_lane
    logic lane_clock;

    kmc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (level_capture_valid_q & (plan_pixel[t][3:2] == level_capture_word_q)),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    logic [12:0] pixel_q;

    always_ff @(posedge lane_clock) begin
      pixel_q <= level_capture_q[plan_pixel[t][1:0]];
    end

    assign level_row_q_data[t] = pixel_q;
  end

  // STAGING
  logic [6:0][6:0][12:0] staging_q;
  logic                  shift;

  for (genvar q = 0; q < 7; q++) begin : g_staging
    logic             band_load;
    logic             level_load;
    logic             row_clock;
    logic [1:0]       stream;

    assign stream = row_stream_q[q];
    assign band_load = lanes_done[stream] & (lanes_row[stream] == row_distinct_q[q]);
    assign level_load = level_row_done_q & (level_done_row_q == 3'(q));

    kmc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (shift | band_load | level_load),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    logic [6:0][12:0] row_q;

    if (q < 6) begin : g_shift
      always_ff @(posedge row_clock) begin
        row_q <= shift ? staging_q[q + 1] : level_load ? level_row_q_data : lanes[stream];
      end
    end else begin : g_last
      always_ff @(posedge row_clock) begin
        row_q <= level_load ? level_row_q_data : lanes[stream];
      end
    end

    assign staging_q[q] = row_q;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_valid) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (all_issued) begin
            state_q <= DRAIN;
            count_q <= '0;
          end
        end
        DRAIN: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'd4) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!hessian_busy && !passing_q) begin
            state_q <= CONVERT;
            count_q <= '0;
          end
        end
        default: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'd4) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign shift = (state_q == CONVERT);

  // CONVERSION
  // Step s turns staging rows 0 to 2 (window rows s - 3 to s - 1) into template
  // and gradient row s - 2, then the staging moves up by one row.
  window_row_t converted;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic signed [13:0] across;
      logic signed [13:0] down;
      across = $signed({1'b0, staging_q[1][i + 2]}) - $signed({1'b0, staging_q[1][i]});
      down = $signed({1'b0, staging_q[2][i + 1]}) - $signed({1'b0, staging_q[0][i + 1]});
      converted.template_px[i] = staging_q[1][i + 1];
      converted.gradient_x[i] = 10'(across >>> 4);
      converted.gradient_y[i] = 10'(down >>> 4);
    end
  end

  logic       convert_valid_q;
  logic       convert_first_q;
  logic       convert_last_q;
  logic [1:0] convert_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid_q <= 1'b0;
    end else begin
      convert_valid_q <= shift;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= converted;
    convert_first_q <= count_q == 3'd0;
    convert_last_q <= count_q == 3'd4;
    convert_buffer_q <= plan_q.buffer;
  end

  assign row_write = convert_valid_q;
  assign row_buffer = convert_buffer_q;

  // HESSIAN
  // Gx Gx is summed as the rows are written. The buffer then turns twice
  // through its five rows for Gy Gy and Gx Gy, so five multipliers serve all
  // three sums.
  logic       hessian_clock;
  logic [1:0] hessian_buffer_q;
  logic [3:0] pass_count_q;      // 0 waits for the last write, 1 to 10 turn the buffer
  logic       pass_row;
  logic       pass_two;

  kmc_clock_gate u_hessian_gate (
    .clk         (clk),
    .enable      (convert_valid_q & convert_last_q),
    .test_enable (scan_en),
    .gated_clock (hessian_clock)
  );

  always_ff @(posedge hessian_clock) begin
    hessian_buffer_q <= convert_buffer_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing_q <= 1'b0;
      pass_count_q <= '0;
    end else if (shift && count_q == 3'd4) begin
      passing_q <= 1'b1;
      pass_count_q <= '0;
    end else if (passing_q) begin
      pass_count_q <= pass_count_q + 4'd1;
      passing_q <= pass_count_q != 4'd10;
    end
  end

  assign pass_row = passing_q & (pass_count_q != 4'd0);
  assign pass_two = pass_count_q > 4'd5;
  assign row_rotate = pass_row;
  assign rotate_buffer = hessian_buffer_q;

  logic             hessian_valid;
  logic             hessian_first;
  logic             hessian_last;
  logic [1:0]       hessian_pass;
  logic [4:0][9:0]  hessian_a;
  logic [4:0][9:0]  hessian_b;

  assign hessian_valid = convert_valid_q | pass_row;
  assign hessian_first = convert_valid_q ? convert_first_q : (pass_count_q == 4'd1) | (pass_count_q == 4'd6);
  assign hessian_last = pass_row & (pass_count_q == 4'd10);
  assign hessian_pass = convert_valid_q ? 2'd0 : pass_two ? 2'd2 : 2'd1;
  assign hessian_a = convert_valid_q ? row_data.gradient_x : pass_two ? buffer_row.gradient_x : buffer_row.gradient_y;
  assign hessian_b = convert_valid_q ? row_data.gradient_x : buffer_row.gradient_y;

  kmc_flow_hessian u_hessian (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (hessian_valid),
    .row_first    (hessian_first),
    .row_last     (hessian_last),
    .row_pass     (hessian_pass),
    .operand_a    (hessian_a),
    .operand_b    (hessian_b),
    .params_valid (params_write),
    .params       (params),
    .busy         (hessian_busy)
  );

  assign params_buffer = hessian_buffer_q;
  assign busy = (state_q != IDLE) | hessian_busy | convert_valid_q | passing_q;

endmodule
