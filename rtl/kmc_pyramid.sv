// Pyramid builder that forms level 1 from band rows and level 2 from level-1 rows.
module kmc_pyramid
  import kmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // FRAMES
  input  row_t                frames_started,
  input  frame_t [3:0]        frame_table,

  // BAND
  input  row_t                band_wr_row,
  input  logic [5:0]          band_wr_words,
  output logic [3:0]          pyr_band_req,
  output logic [3:0][1:0]     pyr_band_macro,
  output logic [3:0][7:0]     pyr_band_addr,
  input  logic [3:0]          pyr_band_grant,
  input  logic [11:0][255:0]  band_rdata,
  output row_t                pyr_band_need,

  // ENGINE 0 LEVEL READS
  input  logic [3:0]          lvl_rd_valid,
  input  logic [3:0][10:0]    lvl_rd_addr,
  input  row_t                eng_l1_need,
  input  row_t                eng_l2_need,
  output row_t                l1_done_rows,
  output row_t                l2_done_rows,

  // LEVEL MACROS
  output logic [3:0]          level_ce,
  output logic [3:0]          level_we,
  output logic [3:0][10:0]    level_addr,
  output logic [3:0][38:0]    level_wdata,
  input  logic [3:0][38:0]    level_rdata
);

  // A pass builds one row. Each source word is read for the upper row and its
  // pixels are taken one a cycle, then the word of the lower row follows.
  // Behind the serial step a pixel goes through three registers: its value
  // (A + B at level 1), the sum of its horizontal pair, and the 2 x 2 mean.
  typedef enum logic [2:0] {
    IDLE,
    READ_A,
    SERIAL_A,
    READ_B,
    SERIAL_B
  } phase_t;

  phase_t      phase_q;
  logic        level_pass_q;   // the pass builds a level-2 row
  logic [3:0]  served_q;
  logic [3:0]  pending_q;
  logic        write_level2_q;
  logic        write_last_q;
  logic [10:0] write_addr_q;

  // LEVEL-1 ROWS
  logic       l1_loaded_q;
  row_t       l1_frame_q;
  logic [9:0] l1_width_q;
  logic [7:0] l1_rows_q;
  logic [7:0] l1_y_q;
  row_t       l1_row_q;      // running level-1 row
  logic [3:0] l1_slot_q;     // l1_row_q mod 12
  row_t       l1_done_q;

  // LEVEL-2 ROWS
  logic       l2_loaded_q;
  row_t       l2_frame_q;
  logic [8:0] l2_width_q;    // level-1 width
  logic [6:0] l2_rows_q;
  logic [6:0] l2_y_q;
  row_t       l2_row_q;      // running level-2 row
  logic [3:0] l2_source_q;   // (2 * l2_row_q) mod 12
  row_t       l2_done_q;

  // SERIAL POSITION
  logic [6:0] column_q;      // source word
  logic [9:0] lane_q;        // pixel of the source word, one-hot
  logic [9:0] x_q;           // source pixel
  logic [9:0] column_x_q;    // first source pixel of the word
  logic [2:0] sum_index_q;   // (x / 2) mod 5
  logic [2:0] column_sum_q;  // sum_index_q at the first pixel of the word
  logic [1:0] out_lane_q;

  // INPUT REGISTERS
  // Counts from other units are registered on entry. Each of them only grows,
  // so a count one cycle late can hold a pass back but never start one early.
  row_t       frames_q;
  row_t       band_row_q;
  logic [5:0] band_words_q;
  row_t       eng_l1_need_q;
  row_t       eng_l2_need_q;

  // Only the frame count needs a reset. The other counts are read only
  // once a frame is loaded, at least two cycles after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_q <= '0;
    end else begin
      frames_q <= frames_started;
    end
  end

  always_ff @(posedge clk) begin
    band_row_q <= band_wr_row;
    band_words_q <= band_wr_words;
    eng_l1_need_q <= eng_l1_need;
    eng_l2_need_q <= eng_l2_need;
  end

  // SERIAL STEP SIGNALS
  logic last_pixel;
  logic word_end;
  logic advance;

  // PASS SELECTION
  // The readiness of both passes and of the next band word is registered. A
  // pass starts only after a full idle cycle with the pixel pipeline empty, so
  // the registered flags have seen the row counters of the pass that ended.
  // The band flag is formed for the column that the next word read will use.
  row_t       own_l2_need;
  row_t       band_row_b;
  row_t       band_ahead;
  logic [6:0] read_column;
  logic       band_same;
  logic       band_ready;
  logic       band_ready_q;
  logic       l1_ready_q;
  logic       l2_ready_q;
  logic       pipe_busy;
  logic       settled_q;

  assign own_l2_need = {l2_row_q[14:0], 1'b0};
  assign band_row_b = {l1_row_q[14:0], 1'b1};
  assign band_ahead = band_row_q - band_row_b;
  assign band_same = band_row_q == band_row_b;
  assign read_column = (phase_q == SERIAL_B) ? column_q + 7'd1 : column_q;
  assign band_ready = (~band_ahead[15] & ~band_same)
                    | (band_same & ({1'b0, band_words_q} > read_column));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ready_q <= 1'b0;
      l1_ready_q <= 1'b0;
      l2_ready_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      band_ready_q <= band_ready;
      l1_ready_q <= l1_loaded_q
                  & ($signed(l1_row_q - eng_l1_need_q) < $signed(16'(L1_ROWS)))
                  & ($signed(l1_row_q - own_l2_need) < $signed(16'(L1_ROWS)))
                  & band_ready;
      l2_ready_q <= l2_loaded_q
                  & ($signed(l1_done_q - {l2_row_q[14:0], 1'b1}) > 16'sd0)
                  & ($signed(l2_row_q - eng_l2_need_q) < $signed(16'(L2_ROWS)));
      settled_q <= (phase_q == IDLE) & ~pipe_busy;
    end
  end

  // READ ADDRESSES
  // Level 1 takes band rows 2r and 2r+1 and level 2 takes level-1 rows 2r
  // and 2r+1, so both pairs start at an even ring slot.
  logic [4:0]  double_slot;
  logic [3:0]  band_slot_a;
  logic [3:0]  read_slot;
  logic        reading;
  logic        read_next;    // the phase after this edge reads
  logic        level_next;   // and belongs to a level-2 pass
  logic        lower_next;   // and reads the lower row
  logic [1:0]  band_macro_q;
  logic [1:0]  band_quarter_q;
  logic [3:0]  read_slot_q;

  assign reading = (phase_q == READ_A) | (phase_q == READ_B);
  assign read_next = (reading & (served_q != 4'b1111))
                   | ((phase_q == SERIAL_A) & word_end)
                   | ((phase_q == SERIAL_B) & advance & word_end & ~last_pixel)
                   | ((phase_q == IDLE) & settled_q & (l1_ready_q | l2_ready_q));
  assign level_next = (phase_q == IDLE) ? l2_ready_q : level_pass_q;
  assign lower_next = (phase_q == SERIAL_A) | (phase_q == READ_B);
  assign double_slot = {l1_slot_q, 1'b0};
  assign band_slot_a = (double_slot >= 5'd12) ? 4'(double_slot - 5'd12) : double_slot[3:0];
  assign read_slot = (level_next ? l2_source_q : band_slot_a) + {3'd0, lower_next};

  always_ff @(posedge clk) begin
    band_macro_q <= 2'(read_slot % 4'd3);
    band_quarter_q <= 2'(read_slot / 4'd3);
    read_slot_q <= read_slot;
  end

  // READ REQUESTS
  // Requests and addresses leave registers (the column holds through a read
  // phase). They are formed in the cycle before a read phase, so they are up
  // in its first cycle, and a request falls the cycle after its grant.
  logic [3:0] band_req_q;
  logic [3:0] level_req_q;
  logic [3:0] read_won;
  logic [3:0] served_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_req_q <= '0;
      level_req_q <= '0;
    end else begin
      band_req_q <= {4{read_next & ~level_next & (lower_next | band_ready_q)}}
                  & ~served_q & ~pyr_band_grant;
      level_req_q <= {4{read_next & level_next}} & ~served_q & ~read_won;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_band_request
    assign pyr_band_req[group] = band_req_q[group];
    assign pyr_band_macro[group] = band_macro_q;
    assign pyr_band_addr[group] = {band_quarter_q, column_q[5:0]};
  end

  assign pyr_band_need = {l1_row_q[14:0], 1'b0};

  // LEVEL ARBITER
  // Engine 0 first, then the level-1 write, the level-1 read and the
  // level-2 write.
  logic [3:0] write_won;

  for (genvar group = 0; group < 4; group++) begin : g_level_port
    logic write_level1;
    logic write_level2;

    assign write_level1 = pending_q[group] & ~write_level2_q;
    assign write_level2 = pending_q[group] & write_level2_q;
    assign read_won[group] = ~lvl_rd_valid[group] & level_req_q[group] & ~write_level1;
    assign write_won[group] = ~lvl_rd_valid[group]
                            & (write_level1 | (write_level2 & ~level_req_q[group]));

    assign level_ce[group] = lvl_rd_valid[group] | pending_q[group] | level_req_q[group];
    assign level_we[group] = write_won[group];
    assign level_addr[group] = lvl_rd_valid[group] ? lvl_rd_addr[group]
                             : write_won[group] ? write_addr_q
                             : {read_slot_q, column_q};
  end

  assign served_now = level_pass_q ? read_won : pyr_band_grant;

  // SERIAL STEP
  // A new level word may not start packing while the last one still waits
  // for its macro, counting the words still in the pipeline.
  logic [9:0] source_width;
  logic       odd;
  logic       serial;
  logic       last_touch;    // lower row, odd pixel: the mean leaves
  logic       stall;
  logic       complete;
  logic       pass_end;
  logic [2:0] sum_index_next;
  logic       pixel_complete_q;
  logic       pair_valid_q;
  logic       pair_complete_q;
  logic       mean_valid_q;
  logic       mean_complete_q;

  assign source_width = level_pass_q ? {1'b0, l2_width_q} : l1_width_q;
  assign last_pixel = x_q + 10'd1 == source_width;
  assign word_end = (level_pass_q ? lane_q[2] : lane_q[9]) | last_pixel;
  assign odd = x_q[0];
  assign serial = (phase_q == SERIAL_A) | (phase_q == SERIAL_B);
  assign last_touch = (phase_q == SERIAL_B) & odd;
  assign stall = last_touch & (out_lane_q == 2'd0)
               & ((pending_q != 4'd0) | pixel_complete_q | pair_complete_q | mean_complete_q);
  assign advance = serial & ~stall;
  assign complete = last_touch & ((out_lane_q == 2'd2) | last_pixel);
  assign pass_end = advance & (phase_q == SERIAL_B) & last_pixel;
  assign sum_index_next = ~odd ? sum_index_q : (sum_index_q == 3'd4) ? 3'd0 : sum_index_q + 3'd1;

  // PIXEL PIPELINE CONTROL
  // Only odd pixels go past the pair stage, and the last pixel of a pass is
  // odd, so the pass ends at the mean stage.
  logic       pixel_valid_q;
  logic       pixel_lower_q;
  logic       pixel_odd_q;
  logic [2:0] pixel_sum_q;
  logic       pixel_end_q;
  logic       pair_lower_q;
  logic [2:0] pair_sum_q;
  logic       pair_end_q;
  logic [2:0] mean_sum_q;
  logic       mean_end_q;
  logic       pair_step;
  logic       push;
  logic       mean_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      pixel_complete_q <= 1'b0;
      pair_valid_q <= 1'b0;
      pair_complete_q <= 1'b0;
      mean_valid_q <= 1'b0;
      mean_complete_q <= 1'b0;
      mean_end_q <= 1'b0;
    end else begin
      pixel_valid_q <= advance;
      pixel_complete_q <= advance & complete;
      pair_valid_q <= pixel_valid_q & pixel_odd_q;
      pair_complete_q <= pixel_complete_q;
      mean_valid_q <= pair_valid_q & pair_lower_q;
      mean_complete_q <= pair_complete_q;
      mean_end_q <= pair_valid_q & pair_end_q;
    end
  end

  always_ff @(posedge clk) begin
    pixel_lower_q <= phase_q == SERIAL_B;
    pixel_odd_q <= odd;
    pixel_sum_q <= sum_index_q;
    pixel_end_q <= pass_end;
    pair_lower_q <= pixel_lower_q;
    pair_sum_q <= pixel_sum_q;
    pair_end_q <= pixel_end_q;
    mean_sum_q <= pair_sum_q;
  end

  assign pipe_busy = pixel_valid_q | pair_valid_q | mean_valid_q;
  assign pair_step = pixel_valid_q & pixel_odd_q;
  assign push = mean_valid_q;
  assign mean_complete = mean_complete_q;

  // OUTPUT POSITION
  // The serial step keeps its own lane count for the stall, and the mean
  // stage counts lanes and words again as the means leave.
  logic [1:0] mean_lane_q;
  logic [6:0] mean_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_lane_q <= '0;
      mean_word_q <= '0;
    end else if (push) begin
      mean_lane_q <= ((mean_lane_q == 2'd2) | mean_end_q) ? 2'd0 : mean_lane_q + 2'd1;
      if (mean_end_q) begin
        mean_word_q <= '0;
      end else if (mean_complete) begin
        mean_word_q <= mean_word_q + 7'd1;
      end
    end
  end

  // CAPTURE
  // Read data arrives the cycle after the grant and is held while the
  // pixels of the word are summed.
  logic [3:0] capture_q;
  logic       capture_level_q;
  logic [1:0] capture_macro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= served_now;
    end
  end

  always_ff @(posedge clk) begin
    capture_level_q <= level_pass_q;
    capture_macro_q <= band_macro_q;
  end

  // STAGE CLOCKS
  logic       pixel_clock;
  logic       pair_clock;
  logic [1:0] hold_clock;
  logic [4:0] sum_clock;
  logic       pack_clock;

  kmc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clock (pixel_clock)
  );

  kmc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_step),
    .test_enable (scan_en),
    .gated_clock (pair_clock)
  );

  for (genvar row = 0; row < 2; row++) begin : g_hold_gate
    logic hold_enable;

    assign hold_enable = pixel_valid_q & ~pixel_odd_q & (pixel_lower_q == row);

    kmc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clock (hold_clock[row])
    );
  end

  for (genvar index = 0; index < 5; index++) begin : g_sum_gate
    logic sum_enable;

    assign sum_enable = pair_valid_q & ~pair_lower_q & (pair_sum_q == index);

    kmc_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clock (sum_clock[index])
    );
  end

  kmc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clock (pack_clock)
  );

  // PIXEL DATAPATH
  // The upper pair is kept in one of five sums until the lower pair below
  // it arrives. The lower pair carries the 2 of the rounding, so the mean
  // needs no adder of its own. A level-2 pair
  // can straddle two words, so each row keeps its even pixel until the odd
  // one arrives.
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             capture_clock;
    logic [239:0]     band_word;
    logic [239:0]     source_q;
    logic [23:0]      band_pixel;
    logic [12:0]      level_pixel;
    logic [12:0]      operand_a;
    logic [11:0]      operand_b;
    logic [12:0]      pixel_q;
    logic [12:0]      upper_hold_q;
    logic [12:0]      lower_hold_q;
    logic [12:0]      even_pixel;
    logic [14:0]      pair_q;
    logic [4:0][13:0] sums;
    logic [14:0]      total;
    logic [12:0]      mean;
    logic [38:0]      pack_q;

    kmc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_q[group]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_comb begin
      case (capture_macro_q)
        2'd0:    band_word = band_rdata[3 * group][239:0];
        2'd1:    band_word = band_rdata[3 * group + 1][239:0];
        default: band_word = band_rdata[3 * group + 2][239:0];
      endcase
    end

    always_ff @(posedge capture_clock) begin
      source_q[239:39] <= band_word[239:39];
      source_q[38:0] <= capture_level_q ? level_rdata[group] : band_word[38:0];
    end

    // Band pixels are {B, A} in 24 bits and contribute A + B. Level pixels
    // are 13 bits and contribute themselves.
    always_comb begin
      band_pixel = '0;
      for (int lane = 0; lane < 10; lane++) begin
        band_pixel = band_pixel | ({24{lane_q[lane]}} & source_q[24 * lane +: 24]);
      end
    end

    assign level_pixel = ({13{lane_q[0]}} & source_q[12:0])
                       | ({13{lane_q[1]}} & source_q[25:13])
                       | ({13{lane_q[2]}} & source_q[38:26]);

    assign operand_a = level_pass_q ? level_pixel : {1'b0, band_pixel[11:0]};
    assign operand_b = level_pass_q ? 12'd0 : band_pixel[23:12];

    always_ff @(posedge pixel_clock) begin
      pixel_q <= operand_a + {1'b0, operand_b};
    end

    always_ff @(posedge hold_clock[0]) begin
      upper_hold_q <= pixel_q;
    end

    always_ff @(posedge hold_clock[1]) begin
      lower_hold_q <= pixel_q;
    end

    assign even_pixel = pixel_lower_q ? lower_hold_q : upper_hold_q;

    always_ff @(posedge pair_clock) begin
      pair_q <= {2'b00, even_pixel} + {2'b00, pixel_q} + {13'd0, pixel_lower_q, 1'b0};
    end

    // An upper pair is below 2^14.
    for (genvar index = 0; index < 5; index++) begin : g_sum
      logic [13:0] sum_q;

      always_ff @(posedge sum_clock[index]) begin
        sum_q <= pair_q[13:0];
      end

      assign sums[index] = sum_q;
    end

    assign total = {1'b0, sums[mean_sum_q]} + pair_q;
    assign mean = total[14:2];

    // Lane 0 clears the word, so the unused lanes of a short last word are zero.
    always_ff @(posedge pack_clock) begin
      case (mean_lane_q)
        2'd0:    pack_q <= {26'd0, mean};
        2'd1:    pack_q[25:13] <= mean;
        default: pack_q[38:26] <= mean;
      endcase
    end

    assign level_wdata[group] = pack_q;
  end

  // LEVEL WRITE
  logic write_clock;
  logic word_done;

  kmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mean_complete),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr_q <= level_pass_q ? {2'b11, l2_row_q[2:0], mean_word_q[5:0]}
                                 : {l1_slot_q, mean_word_q};
    write_level2_q <= level_pass_q;
    write_last_q <= mean_end_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= mean_complete ? 4'b1111 : pending_q & ~write_won;
    end
  end

  assign word_done = (pending_q != 4'd0) & ((pending_q & ~write_won) == 4'd0);

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      level_pass_q <= 1'b0;
      served_q <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (settled_q & l2_ready_q) begin
            phase_q <= READ_A;
            level_pass_q <= 1'b1;
          end else if (settled_q & l1_ready_q) begin
            phase_q <= READ_A;
            level_pass_q <= 1'b0;
          end
        end
        READ_A: begin
          if (served_q == 4'b1111) begin
            phase_q <= SERIAL_A;
            served_q <= '0;
          end else begin
            served_q <= served_q | served_now;
          end
        end
        READ_B: begin
          if (served_q == 4'b1111) begin
            phase_q <= SERIAL_B;
            served_q <= '0;
          end else begin
            served_q <= served_q | served_now;
          end
        end
        SERIAL_A: begin
          if (word_end) begin
            phase_q <= READ_B;
          end
        end
        default: begin
          if (pass_end) begin
            phase_q <= IDLE;
          end else if (advance & word_end) begin
            phase_q <= READ_A;
          end
        end
      endcase
    end
  end

  // POSITION
  // The lower row walks the same pixels again, so the position returns to
  // the start of the word after the upper row.
  logic position_clock;

  kmc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n || pass_end) begin
      column_q <= '0;
      lane_q <= 10'd1;
      x_q <= '0;
      column_x_q <= '0;
      sum_index_q <= '0;
      column_sum_q <= '0;
    end else if (word_end) begin
      lane_q <= 10'd1;
      if (phase_q == SERIAL_A) begin
        x_q <= column_x_q;
        sum_index_q <= column_sum_q;
      end else begin
        column_q <= column_q + 7'd1;
        x_q <= x_q + 10'd1;
        column_x_q <= x_q + 10'd1;
        sum_index_q <= sum_index_next;
        column_sum_q <= sum_index_next;
      end
    end else begin
      lane_q <= {lane_q[8:0], 1'b0};
      x_q <= x_q + 10'd1;
      sum_index_q <= sum_index_next;
    end
  end

  always_ff @(posedge position_clock) begin
    if (!rst_n || pass_end) begin
      out_lane_q <= '0;
    end else if (last_touch) begin
      out_lane_q <= (out_lane_q == 2'd2) ? 2'd0 : out_lane_q + 2'd1;
    end
  end

  // FRAME LOADS
  // A frame is loaded once its start has been seen for a full cycle with the
  // level unloaded, because the registered compare lags the frame count.
  logic l1_waiting_q;
  logic l2_waiting_q;
  logic l1_free_q;
  logic l2_free_q;
  logic load_l1;
  logic load_l2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_waiting_q <= 1'b0;
      l2_waiting_q <= 1'b0;
      l1_free_q <= 1'b0;
      l2_free_q <= 1'b0;
    end else begin
      l1_waiting_q <= $signed(frames_q - l1_frame_q) > 16'sd0;
      l2_waiting_q <= $signed(frames_q - l2_frame_q) > 16'sd0;
      l1_free_q <= ~l1_loaded_q;
      l2_free_q <= ~l2_loaded_q;
    end
  end

  assign load_l1 = ~l1_loaded_q & l1_free_q & l1_waiting_q;
  assign load_l2 = ~l2_loaded_q & l2_free_q & l2_waiting_q;

  // LAST ROW OF A FRAME
  // Registered, because a pass takes many cycles after a row or a frame load.
  logic l1_last_q;
  logic l2_last_q;

  always_ff @(posedge clk) begin
    l1_last_q <= l1_y_q + 8'd1 == l1_rows_q;
    l2_last_q <= l2_y_q + 7'd1 == l2_rows_q;
  end

  // LEVEL-1 FRAME AND ROW
  logic l1_end;
  logic l1_clock;
  logic l1_load_clock;

  assign l1_end = mean_end_q & ~level_pass_q;

  kmc_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (l1_end | load_l1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (l1_clock)
  );

  always_ff @(posedge l1_clock) begin
    if (!rst_n) begin
      l1_loaded_q <= 1'b0;
      l1_frame_q <= '0;
      l1_y_q <= '0;
      l1_row_q <= '0;
      l1_slot_q <= '0;
    end else if (load_l1) begin
      l1_loaded_q <= 1'b1;
    end else begin
      l1_row_q <= l1_row_q + 16'd1;
      l1_slot_q <= (l1_slot_q == 4'd11) ? 4'd0 : l1_slot_q + 4'd1;
      if (l1_last_q) begin
        l1_loaded_q <= 1'b0;
        l1_frame_q <= l1_frame_q + 16'd1;
        l1_y_q <= '0;
      end else begin
        l1_y_q <= l1_y_q + 8'd1;
      end
    end
  end

  kmc_clock_gate u_l1_load_gate (
    .clk         (clk),
    .enable      (load_l1),
    .test_enable (scan_en),
    .gated_clock (l1_load_clock)
  );

  always_ff @(posedge l1_load_clock) begin
    l1_width_q <= frame_table[l1_frame_q[1:0]].width;
    l1_rows_q <= frame_table[l1_frame_q[1:0]].height[8:1];
  end

  // LEVEL-2 FRAME AND ROW
  logic l2_end;
  logic l2_clock;
  logic l2_load_clock;

  assign l2_end = mean_end_q & level_pass_q;

  kmc_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l2_end | load_l2 | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (l2_clock)
  );

  always_ff @(posedge l2_clock) begin
    if (!rst_n) begin
      l2_loaded_q <= 1'b0;
      l2_frame_q <= '0;
      l2_y_q <= '0;
      l2_row_q <= '0;
      l2_source_q <= '0;
    end else if (load_l2) begin
      l2_loaded_q <= 1'b1;
    end else begin
      l2_row_q <= l2_row_q + 16'd1;
      l2_source_q <= (l2_source_q == 4'd10) ? 4'd0 : l2_source_q + 4'd2;
      if (l2_last_q) begin
        l2_loaded_q <= 1'b0;
        l2_frame_q <= l2_frame_q + 16'd1;
        l2_y_q <= '0;
      end else begin
        l2_y_q <= l2_y_q + 7'd1;
      end
    end
  end

  kmc_clock_gate u_l2_load_gate (
    .clk         (clk),
    .enable      (load_l2),
    .test_enable (scan_en),
    .gated_clock (l2_load_clock)
  );

  always_ff @(posedge l2_load_clock) begin
    l2_width_q <= frame_table[l2_frame_q[1:0]].width[9:1];
    l2_rows_q <= frame_table[l2_frame_q[1:0]].height[8:2];
  end

  // PROGRESS
  logic done_clock;

  kmc_clock_gate u_done_gate (
    .clk         (clk),
    .enable      ((word_done & write_last_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (done_clock)
  );

  always_ff @(posedge done_clock) begin
    if (!rst_n) begin
      l1_done_q <= '0;
      l2_done_q <= '0;
    end else if (write_level2_q) begin
      l2_done_q <= l2_done_q + 16'd1;
    end else begin
      l1_done_q <= l1_done_q + 16'd1;
    end
  end

  assign l1_done_rows = l1_done_q;
  assign l2_done_rows = l2_done_q;

  // ASSERTIONS
  // The registered readiness holds only while the counts from other units
  // never fall. The registered copies are compared from the second edge after
  // reset, when they no longer hold values from before it.
  logic count_check_q;

  always_ff @(posedge clk) begin
    count_check_q <= rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !count_check_q)
    ($signed(frames_started - frames_q) >= 0) && ($signed(band_wr_row - band_row_q) >= 0)
    && ($signed(eng_l1_need - eng_l1_need_q) >= 0) && ($signed(eng_l2_need - eng_l2_need_q) >= 0))
    else $error("a frame count, band row or level need fell");

endmodule
