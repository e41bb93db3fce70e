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

  // A pass builds one row. Each source word is read for the upper row, summed
  // pixel by pixel, then read for the lower row and summed again, one pixel a
  // cycle into five running sums.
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
  logic [3:0] lane_q;        // pixel of the source word
  logic [9:0] x_q;           // source pixel
  logic [9:0] column_x_q;    // first source pixel of the word
  logic [2:0] sum_index_q;   // (x / 2) mod 5
  logic [2:0] column_sum_q;  // sum_index_q at the first pixel of the word
  logic [1:0] out_lane_q;
  logic [6:0] out_word_q;

  // PASS SELECTION
  row_t own_l2_need;
  row_t band_row_b;
  row_t band_ahead;
  logic band_ready;
  logic l1_ready;
  logic l2_ready;
  logic load_l1;
  logic load_l2;

  assign own_l2_need = {l2_row_q[14:0], 1'b0};
  assign band_row_b = {l1_row_q[14:0], 1'b1};
  assign band_ahead = band_wr_row - band_row_b;
  assign band_ready = ($signed(band_ahead) > 16'sd0)
                    | ((band_ahead == 16'd0) & (band_wr_words > column_q[5:0]));

  assign l1_ready = l1_loaded_q
                  & ($signed(l1_row_q - eng_l1_need) < $signed(16'(L1_ROWS)))
                  & ($signed(l1_row_q - own_l2_need) < $signed(16'(L1_ROWS)))
                  & band_ready;
  assign l2_ready = l2_loaded_q
                  & ($signed(l1_done_q - {l2_row_q[14:0], 1'b1}) > 16'sd0)
                  & ($signed(l2_row_q - eng_l2_need) < $signed(16'(L2_ROWS)));

  assign load_l1 = ~l1_loaded_q & ($signed(frames_started - l1_frame_q) > 16'sd0);
  assign load_l2 = ~l2_loaded_q & ($signed(frames_started - l2_frame_q) > 16'sd0);

  // READ ADDRESSES
  // Level 1 takes band rows 2r and 2r+1 and level 2 takes level-1 rows 2r
  // and 2r+1, so both pairs start at an even ring slot.
  logic [4:0]  double_slot;
  logic [3:0]  band_slot_a;
  logic [3:0]  read_slot;
  logic [1:0]  band_macro;
  logic [1:0]  band_quarter;
  logic [10:0] level_read_addr;
  logic        reading;
  logic        lower_row;

  assign lower_row = (phase_q == READ_B) | (phase_q == SERIAL_B);
  assign reading = (phase_q == READ_A) | (phase_q == READ_B);
  assign double_slot = {l1_slot_q, 1'b0};
  assign band_slot_a = (double_slot >= 5'd12) ? 4'(double_slot - 5'd12) : double_slot[3:0];
  assign read_slot = (level_pass_q ? l2_source_q : band_slot_a) + {3'd0, lower_row};
  assign band_macro = 2'(read_slot % 4'd3);
  assign band_quarter = 2'(read_slot / 4'd3);
  assign level_read_addr = {read_slot, column_q};

  for (genvar group = 0; group < 4; group++) begin : g_band_request
    assign pyr_band_req[group] = reading & ~level_pass_q & ~served_q[group]
                               & (lower_row | band_ready);
    assign pyr_band_macro[group] = band_macro;
    assign pyr_band_addr[group] = {band_quarter, column_q[5:0]};
  end

  assign pyr_band_need = {l1_row_q[14:0], 1'b0};

  // LEVEL ARBITER
  // Engine 0 first, then the level-1 write, the level-1 read and the
  // level-2 write.
  logic [3:0] level_read;
  logic [3:0] read_won;
  logic [3:0] write_won;
  logic [3:0] served_now;

  for (genvar group = 0; group < 4; group++) begin : g_level_port
    logic write_level1;
    logic write_level2;

    assign level_read[group] = reading & level_pass_q & ~served_q[group];
    assign write_level1 = pending_q[group] & ~write_level2_q;
    assign write_level2 = pending_q[group] & write_level2_q;
    assign read_won[group] = ~lvl_rd_valid[group] & level_read[group] & ~write_level1;
    assign write_won[group] = ~lvl_rd_valid[group]
                            & (write_level1 | (write_level2 & ~level_read[group]));

    assign level_ce[group] = lvl_rd_valid[group] | pending_q[group] | level_read[group];
    assign level_we[group] = write_won[group];
    assign level_addr[group] = lvl_rd_valid[group] ? lvl_rd_addr[group]
                             : write_won[group] ? write_addr_q
                             : level_read_addr;
  end

  assign served_now = level_pass_q ? read_won : pyr_band_grant;

  // SERIAL STEP
  logic [9:0] source_width;
  logic [3:0] last_lane;
  logic       last_pixel;
  logic       word_end;
  logic       odd;
  logic       serial;
  logic       first_touch;   // upper row, even pixel: the sum starts
  logic       last_touch;    // lower row, odd pixel: the mean leaves
  logic       stall;
  logic       advance;
  logic       push;
  logic       complete;
  logic       pass_end;
  logic [2:0] sum_index_next;

  assign source_width = level_pass_q ? {1'b0, l2_width_q} : l1_width_q;
  assign last_lane = level_pass_q ? 4'd2 : 4'd9;
  assign last_pixel = x_q + 10'd1 == source_width;
  assign word_end = (lane_q == last_lane) | last_pixel;
  assign odd = x_q[0];
  assign serial = (phase_q == SERIAL_A) | (phase_q == SERIAL_B);
  assign first_touch = (phase_q == SERIAL_A) & ~odd;
  assign last_touch = (phase_q == SERIAL_B) & odd;
  assign stall = last_touch & (out_lane_q == 2'd0) & (pending_q != 4'd0);
  assign advance = serial & ~stall;
  assign push = advance & last_touch;
  assign complete = push & ((out_lane_q == 2'd2) | last_pixel);
  assign pass_end = advance & (phase_q == SERIAL_B) & last_pixel;
  assign sum_index_next = ~odd ? sum_index_q : (sum_index_q == 3'd4) ? 3'd0 : sum_index_q + 3'd1;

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
    capture_macro_q <= band_macro;
  end

  // RUNNING SUMS
  // A sum starts at 2 so that the mean needs no rounding adder.
  logic [4:0] sum_clock;

  for (genvar index = 0; index < 5; index++) begin : g_sum_gate
    logic sum_enable;

    assign sum_enable = advance & ~last_touch & (sum_index_q == index);

    kmc_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clock (sum_clock[index])
    );
  end

  logic pack_clock;

  kmc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clock (pack_clock)
  );

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic         capture_clock;
    logic [239:0] band_word;
    logic [239:0] source_q;
    logic [4:0][14:0] sums;
    logic [23:0]  band_pixel;
    logic [12:0]  level_pixel;
    logic [12:0]  operand_a;
    logic [11:0]  operand_b;
    logic [14:0]  base;
    logic [14:0]  total;
    logic [12:0]  mean;
    logic [38:0]  pack_q;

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
      band_pixel = source_q[23:0];
      for (int lane = 1; lane < 10; lane++) begin
        if (lane_q == 4'(lane)) begin
          band_pixel = source_q[24 * lane +: 24];
        end
      end
    end

    always_comb begin
      case (lane_q[1:0])
        2'd0:    level_pixel = source_q[12:0];
        2'd1:    level_pixel = source_q[25:13];
        default: level_pixel = source_q[38:26];
      endcase
    end

    assign operand_a = level_pass_q ? level_pixel : {1'b0, band_pixel[11:0]};
    assign operand_b = level_pass_q ? 12'd0 : band_pixel[23:12];
    assign base = first_touch ? 15'd2 : sums[sum_index_q];
    assign total = base + {2'b00, operand_a} + {3'b000, operand_b};
    assign mean = total[14:2];

    for (genvar index = 0; index < 5; index++) begin : g_sum
      logic [14:0] sum_q;

      always_ff @(posedge sum_clock[index]) begin
        sum_q <= total;
      end

      assign sums[index] = sum_q;
    end

    // Lane 0 clears the word, so the unused lanes of a short last word are zero.
    always_ff @(posedge pack_clock) begin
      case (out_lane_q)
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
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr_q <= level_pass_q ? {2'b11, l2_row_q[2:0], out_word_q[5:0]}
                                 : {l1_slot_q, out_word_q};
    write_level2_q <= level_pass_q;
    write_last_q <= last_pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= complete ? 4'b1111 : pending_q & ~write_won;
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
          if (l2_ready) begin
            phase_q <= READ_A;
            level_pass_q <= 1'b1;
          end else if (l1_ready) begin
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
      lane_q <= '0;
      x_q <= '0;
      column_x_q <= '0;
      sum_index_q <= '0;
      column_sum_q <= '0;
    end else if (word_end) begin
      lane_q <= '0;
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
      lane_q <= lane_q + 4'd1;
      x_q <= x_q + 10'd1;
      sum_index_q <= sum_index_next;
    end
  end

  always_ff @(posedge position_clock) begin
    if (!rst_n || pass_end) begin
      out_lane_q <= '0;
      out_word_q <= '0;
    end else if (last_touch) begin
      out_lane_q <= (out_lane_q == 2'd2) ? 2'd0 : out_lane_q + 2'd1;
      out_word_q <= (out_lane_q == 2'd2) ? out_word_q + 7'd1 : out_word_q;
    end
  end

  // LEVEL-1 FRAME AND ROW
  logic l1_end;
  logic l1_clock;
  logic l1_load_clock;

  assign l1_end = pass_end & ~level_pass_q;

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
      if (l1_y_q + 8'd1 == l1_rows_q) begin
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

  assign l2_end = pass_end & level_pass_q;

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
      if (l2_y_q + 7'd1 == l2_rows_q) begin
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

endmodule
