// Schedule of level-0 batches, level work and ring needs.
module kmc_flow_schedule
  import kmc_pkg::*;
  import kmc_flow_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FRAMES
  input  frame_t [3:0]              frame_table,
  input  row_t                      frames_started,
  output row_t                      frames_known,

  // PROGRESS OF OTHER UNITS
  input  row_t                      band_wr_row,
  input  logic [5:0]                band_wr_words,
  input  row_t                      l1_done_rows,
  input  row_t                      l2_done_rows,
  input  row_t                      wrp_g0_need,

  // RING NEEDS
  output row_t                      eng_band_need,
  output logic [5:0]                eng_band_words,    // words of eng_band_need no longer read
  output row_t                      eng_l1_need,
  output row_t                      eng_l2_need,

  // ENGINES
  input  logic [ENGINES-1:0][3:0]   ready_q,
  input  logic [ENGINES-1:0]        engine_idle,
  output logic [2:0]                slot_cycle,
  output logic                      batch_go,
  output batch_t                    batch,
  output logic [3:0]                retire_q,
  output logic [ENGINES-1:0]        prefetch_hold,
  output point_position_t           resume_point,
  output logic                      solo,              // engine 1 alone takes every point of the row
  output logic                      walk_solo,         // engine 1's walk takes every point of the row

  // LEVEL-0 START FLOWS
  output logic                      start_valid,       // candidate batch known and its coarse row done
  output logic                      start_read,        // the coarse row exists in this frame
  output logic [7:0]                start_base,        // grid-flow address of the coarse row
  output logic [7:0]                start_p_first,
  output logic [1:0]                start_phase,
  output logic [7:0]                start_points,
  input  logic                      start_ready,

  // STAGING
  output logic                      row_open,          // batch_go opens a level-0 row
  output logic [4:0]                row_last_word,
  output logic [6:0]                row_tail_mask,     // points of the last word

  // LEVEL WORK
  output logic                      level_go,
  output level_row_t                level_row,
  output logic [7:0]                level_write_base,
  output logic [4:0]                level_words,
  input  logic                      level_done,
  input  logic                      level_flushed,
  input  logic [4:0]                level_written      // words of the running level row written
);

  // FRAMES KNOWN
  // A descriptor is valid from the cycle after frames_started counts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_known <= '0;
    end else begin
      frames_known <= frames_started;
    end
  end

  // SLOT CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= (slot_cycle == 3'd5) ? 3'd0 : slot_cycle + 3'd1;
    end
  end

  // ARITHMETIC
  // Sign of a - b on running counts, with a parallel-prefix borrow instead of a ripple.
  function automatic logic behind(input row_t a, input row_t b);
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    carry_generate = a & ~b;
    carry_propagate = a | ~b;
    carry_generate[15] = 1'b0;
    carry_propagate[15] = 1'b1;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        carry_generate[i] = carry_generate[i + span] | (carry_propagate[i + span] & carry_generate[i]);
        carry_propagate[i] = carry_propagate[i + span] & carry_propagate[i];
      end
    end
    behind = a[15] ^ ~b[15] ^ (carry_generate[0] | carry_propagate[0]);
  endfunction

  // Running count plus a small offset, the upper six bits by carry select.
  function automatic row_t offset_add(input row_t base, input logic [9:0] offset);
    logic [10:0] low;
    low = {1'b0, base[9:0]} + {1'b0, offset};
    offset_add = {low[10] ? base[15:10] + 6'd1 : base[15:10], low[9:0]};
  endfunction

  // Word and point of a grid column, x div 7 and x mod 7.
  // x = 64a + 8b + c = 7(9a + b) + (a + b + c), so only a five-bit residue is divided.
  function automatic logic [8:0] split7(input logic [7:0] value);
    logic [4:0] residue;
    logic [5:0] word;
    residue = 5'(value[7:6]) + 5'(value[5:3]) + 5'(value[2:0]);
    word = 6'(value[7:6]) * 6'd9 + 6'(value[5:3]);
    if (residue >= 5'd14) begin
      split7 = {word + 6'd2, 3'(residue - 5'd14)};
    end else if (residue >= 5'd7) begin
      split7 = {word + 6'd1, 3'(residue - 5'd7)};
    end else begin
      split7 = {word, residue[2:0]};
    end
  endfunction

  // Last column of a level row in 3-pixel words. The word is exact for
  // every 9-bit column, and the pixel comes from the base-4 digit sum.
  function automatic level_column_t last_column(input logic [8:0] column);
    logic [3:0] digits;
    logic [2:0] pair;
    digits = 4'(column[1:0]) + 4'(column[3:2]) + 4'(column[5:4]) + 4'(column[7:6]) + 4'(column[8]);
    pair = 3'(digits[1:0]) + 3'(digits[3:2]);
    last_column.word = 7'((18'(column) * 18'd171) >> 9);
    last_column.pixel = (pair >= 3'd6) ? 2'(pair - 3'd6) : (pair >= 3'd3) ? 2'(pair - 3'd3) : pair[1:0];
  endfunction

  // SOLO
  // With two engines, engine 1 takes the level-0 batches alone while engine 0
  // runs a level row. A solo candidate walks every point of the row in the
  // order of a single engine. The candidate changes between the two orders
  // only at a point boundary (phase 0), where pair point p is solo point 2p.
  logic       solo_q;
  logic       solo_switch;      // the candidate changes order at this decision
  logic [2:0] switch_hold_q;    // the walks restart while resume_point follows
  logic       rejoin_q;         // the walks already follow the pair order from rejoin_p_q
  logic [7:0] rejoin_p_q;
  logic [3:0] rejoin_point_q;
  logic [7:0] resume_p;         // where a restarted walk begins
  logic [3:0] resume_q;

  // LEVEL-0 CANDIDATE
  // The next batch to start, walked batch by batch, row by row and frame by frame.
  logic         next_known_q;
  row_t         next_frame_q;
  frame_sizes_t next_sizes_q;
  logic [9:0]   next_width_q;
  logic [8:0]   next_height_q;
  logic [6:0]   next_gy_q;
  logic [7:0]   next_p_q;
  logic [1:0]   next_phase_q;
  logic [3:0]   next_q_row_q;
  row_t         next_base_row_q;
  logic [3:0]   next_base_slot_q;
  logic [3:0]   next_slot_y_q;
  row_t         next_base_g0_q;
  row_t         next_base_g1_q;
  logic [7:0]   next_points;
  logic [7:0]   next_p_after;
  frame_t       next_entry;
  logic [6:0]   next_coarse;         // cy = gy / 2 - 1 when gy >= 2
  logic         next_coarse_exists;
  logic [7:0]   next_last_p;
  logic [7:0]   next_gx;             // first grid column of the candidate

  assign next_entry = frame_table[next_frame_q[1:0]];
  assign next_points = solo_q ? next_sizes_q.points0 : next_sizes_q.points0 / 8'(ENGINES);
  assign next_gx = solo_q ? next_p_q : 8'(next_p_q * ENGINES);
  assign next_p_after = next_p_q + 8'd1 + 8'(next_phase_q == 2'd2);
  assign next_coarse_exists = next_gy_q >= 7'd2;
  assign next_coarse = 7'((next_gy_q >> 1) - 7'd1);
  assign next_last_p = (next_p_q + 8'd1 < next_points) ? next_p_q + 8'd1 : next_p_q;

  // Candidate values, registered one to four cycles behind the candidate.
  // The candidate moves only on an advance, and the next decision comes
  // twelve slots later. A frame that becomes known settles for SETTLE cycles
  // before its first batch can go, while its sizes and these values load.
  localparam int SETTLE = 5;

  logic             cand_row_end_q;
  logic             cand_frame_end_q;
  logic [3:0]       cand_q_first_q;       // running point index of p_first
  logic             cand_more_q;          // a second point of the row follows p_first
  logic [9:0]       cand_last_x_q;        // last source column
  logic [9:0]       cand_band_column_q;   // the same, clamped
  logic [5:0]       cand_column_base_q;   // (column div 2) div 5 in two parts
  logic [4:0]       cand_column_rest_q;
  logic [5:0]       cand_band_word_q;
  row_t             cand_band_row_q;      // last source row, clamped
  row_t             cand_g0_row_q;
  row_t             cand_g0_ring_q;       // level-0 grid row less the ring depth
  row_t             cand_coarse_row_q;    // running level-1 grid row
  row_t             cand_g1_limit_q;      // level-1 grid rows below this one are free
  row_t             cand_need_q;          // first source row of the candidate
  logic [4:0]       cand_row_words_q;
  logic [6:0]       cand_tail_mask_q;
  logic [3:0]       cand_height_slot_q;
  logic [3:0]       cand_frame_slot_q;    // band ring slot of the next frame
  logic [3:0]       cand_successor_q;     // running point index after the batch
  row_t             cand_next_base_row_q;
  row_t             cand_next_base_g0_q;
  row_t             cand_next_base_g1_q;
  logic [SETTLE-1:0] cand_settled_q;

  // The need leaves the unit, so it is cleared with the reset rather than a cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_need_q <= '0;
    end else begin
      cand_need_q <= offset_add(next_base_row_q, (next_gy_q == 7'd0) ? 10'd0 : {1'b0, next_gy_q, 2'b00} - 10'd4);
    end
  end

  always_ff @(posedge clk) begin
    cand_row_end_q <= next_p_after >= next_points;
    cand_frame_end_q <= next_gy_q + 7'd1 == next_sizes_q.rows0;
    cand_q_first_q <= next_q_row_q + 4'(next_p_q);
    cand_more_q <= next_p_q + 8'd1 < next_points;
    cand_last_x_q <= solo_q ? 10'({next_last_p, 2'b00} + 19)
                            : 10'({next_last_p, 2'b00} * ENGINES + 4 * (ENGINES - 1) + 19);
    cand_g0_row_q <= offset_add(next_base_g0_q, 10'(next_gy_q));
    cand_coarse_row_q <= offset_add(next_base_g1_q, 10'(next_coarse));
    cand_g1_limit_q <= offset_add(next_base_g1_q, 10'(next_coarse_exists ? next_coarse : 7'd0) + 10'd4);
    cand_row_words_q <= 5'(split7(next_sizes_q.points0 + 8'd6) >> 3);
    cand_height_slot_q <= mod12(next_height_q);
    cand_next_base_row_q <= offset_add(next_base_row_q, 10'(next_height_q));
    cand_next_base_g0_q <= offset_add(next_base_g0_q, 10'(next_sizes_q.rows0));
    cand_next_base_g1_q <= offset_add(next_base_g1_q, 10'(next_sizes_q.rows1));

    cand_band_column_q <= (cand_last_x_q >= next_width_q) ? next_width_q - 10'd1 : cand_last_x_q;
    cand_band_row_q <= offset_add(next_base_row_q, cand_frame_end_q ? {1'b0, next_gy_q, 2'b11}
                                                                    : {1'b0, next_gy_q, 2'b00} + 10'd5);
    cand_g0_ring_q <= cand_g0_row_q - 16'd4;
    cand_tail_mask_q <= 7'((8'd1 << (next_sizes_q.points0 - 8'({cand_row_words_q - 5'd1, 3'b000}
                                                               - {3'b000, cand_row_words_q - 5'd1}))) - 8'd1);
    cand_frame_slot_q <= slot_add(next_base_slot_q, 6'(cand_height_slot_q));
    cand_successor_q <= cand_row_end_q ? next_q_row_q + 4'(next_points) : next_q_row_q + 4'(next_p_after);

    // column div 10 = (column div 2) div 5, with 256 = 5 * 51 + 1 and 16 = 5 * 3 + 1
    cand_column_base_q <= 6'((cand_band_column_q[9] ? 7'd51 : 7'd0) + 7'(cand_band_column_q[8:5]) * 7'd3);
    cand_column_rest_q <= 5'(cand_band_column_q[9]) + 5'(cand_band_column_q[8:5]) + 5'(cand_band_column_q[4:1]);

    cand_band_word_q <= cand_column_base_q + ((cand_column_rest_q >= 5'd30) ? 6'd6
                                             : (cand_column_rest_q >= 5'd25) ? 6'd5
                                             : (cand_column_rest_q >= 5'd20) ? 6'd4
                                             : (cand_column_rest_q >= 5'd15) ? 6'd3
                                             : (cand_column_rest_q >= 5'd10) ? 6'd2
                                             : (cand_column_rest_q >= 5'd5) ? 6'd1 : 6'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !next_known_q) begin
      cand_settled_q <= '0;
    end else begin
      cand_settled_q <= {cand_settled_q[SETTLE-2:0], 1'b1};
    end
  end

  logic advance;   // batch_go next cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_known_q <= 1'b0;
      next_frame_q <= '0;
      next_gy_q <= '0;
      next_p_q <= '0;
      next_phase_q <= '0;
      next_q_row_q <= '0;
      next_base_row_q <= '0;
      next_base_slot_q <= '0;
      next_slot_y_q <= '0;
      next_base_g0_q <= '0;
      next_base_g1_q <= '0;
    end else if (!next_known_q) begin
      next_known_q <= behind(next_frame_q, frames_known);
    end else if (advance) begin
      if (!cand_row_end_q) begin
        next_p_q <= next_p_after;
        next_phase_q <= (next_phase_q == 2'd2) ? 2'd0 : next_phase_q + 2'd1;
      end else begin
        next_p_q <= '0;
        next_phase_q <= '0;
        next_q_row_q <= next_q_row_q + 4'(next_points);
        if (cand_frame_end_q) begin
          next_known_q <= 1'b0;
          next_frame_q <= next_frame_q + 16'd1;
          next_gy_q <= '0;
          next_base_row_q <= cand_next_base_row_q;
          next_base_slot_q <= cand_frame_slot_q;
          next_slot_y_q <= cand_frame_slot_q;
          next_base_g0_q <= cand_next_base_g0_q;
          next_base_g1_q <= cand_next_base_g1_q;
        end else begin
          next_gy_q <= next_gy_q + 7'd1;
          next_slot_y_q <= slot_add(next_slot_y_q, 6'sd4);
        end
      end
    end else if (solo_switch) begin
      next_p_q <= solo_q ? next_p_q >> 1 : next_p_q << 1;
      next_q_row_q <= solo_q ? next_q_row_q + 4'(next_p_q >> 1) : next_q_row_q - 4'(next_p_q);
    end
  end

  // The descriptor is registered as it is read, and the sizes follow a cycle later.
  always_ff @(posedge clk) begin
    if (!next_known_q) begin
      next_width_q <= next_entry.width;
      next_height_q <= next_entry.height;
    end
  end

  always_ff @(posedge clk) begin
    next_sizes_q <= frame_sizes(next_width_q, next_height_q);
  end

  // LEVEL-1 AND LEVEL-2 POINTERS
  // Each runs its own frame; the last grid row of a level feeds no finer row
  // and is skipped. The compared rows are kept as registers that step with
  // the pointer, because a decision can follow an advance in the next cycle.
  // A frame starts at image row 4 (level 1) or 3 (level 2), which holds for
  // every valid height. A level row of a new frame is at the earliest loaded
  // two cycles after its descriptor, when its sizes are in place.
  row_t         g1_done_q;         // running level-1 grid rows finished
  row_t         g2_done_q;
  row_t         g2_ring_q;         // g2_done_q less the ring depth

  logic         l1_known_q;
  row_t         l1_frame_q;
  frame_sizes_t l1_sizes_q;
  logic [9:0]   l1_width_q;
  logic [8:0]   l1_height_q;
  logic [5:0]   l1_gy_q;
  row_t         l1_base_q;         // running level-1 image row of the frame
  logic [3:0]   l1_base_slot_q;
  logic [3:0]   l1_slot_y_q;
  row_t         l1_base_g2_q;
  row_t         l1_image_row_q;    // last image row the grid row reads
  row_t         l1_coarse_row_q;   // level-2 grid row above, from gy = 2
  frame_t       l1_entry;
  logic         l1_advance;
  logic [8:0]   l1_last_row;

  assign l1_entry = frame_table[l1_frame_q[1:0]];
  assign l1_last_row = {1'b0, l1_height_q[8:1]} - 9'd1;

  // level-1 values for the next grid row and the next frame
  logic          l1_frame_end_q;
  logic          l1_clamp_next_q;
  row_t          l1_bottom_q;
  row_t          l1_next_base_q;
  row_t          l1_next_base_g2_q;
  logic [3:0]    l1_height_slot_q;
  logic [3:0]    l1_frame_slot_q;
  level_column_t l1_last_q;

  always_ff @(posedge clk) begin
    l1_frame_end_q <= l1_gy_q + 6'd2 == l1_sizes_q.rows1;
    l1_clamp_next_q <= {l1_gy_q, 2'b00} + 9'd8 > l1_last_row;
    l1_bottom_q <= offset_add(l1_base_q, 10'(l1_last_row));
    l1_next_base_q <= offset_add(l1_base_q, 10'(l1_height_q[8:1]));
    l1_next_base_g2_q <= offset_add(l1_base_g2_q, 10'(l1_sizes_q.rows2));
    l1_height_slot_q <= mod12({1'b0, l1_height_q[8:1]});
    l1_frame_slot_q <= slot_add(l1_base_slot_q, 6'(l1_height_slot_q));
    l1_last_q <= last_column(l1_width_q[9:1] - 9'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_known_q <= 1'b0;
      l1_frame_q <= '0;
      l1_gy_q <= '0;
      l1_base_q <= '0;
      l1_base_slot_q <= '0;
      l1_slot_y_q <= '0;
      g1_done_q <= '0;
      l1_base_g2_q <= '0;
      l1_image_row_q <= 16'd4;
    end else if (!l1_known_q) begin
      l1_known_q <= behind(l1_frame_q, frames_known);
    end else if (l1_advance) begin
      g1_done_q <= {g1_done_q[15:1] + 15'(l1_frame_end_q | g1_done_q[0]), g1_done_q[0] ^ ~l1_frame_end_q};
      if (l1_frame_end_q) begin
        l1_known_q <= 1'b0;
        l1_frame_q <= l1_frame_q + 16'd1;
        l1_gy_q <= '0;
        l1_base_q <= l1_next_base_q;
        l1_base_slot_q <= l1_frame_slot_q;
        l1_slot_y_q <= l1_frame_slot_q;
        l1_base_g2_q <= l1_next_base_g2_q;
        l1_image_row_q <= l1_next_base_q + 16'd4;
      end else begin
        l1_gy_q <= l1_gy_q + 6'd1;
        l1_slot_y_q <= slot_add(l1_slot_y_q, 6'sd4);
        l1_image_row_q <= l1_clamp_next_q ? l1_bottom_q : l1_image_row_q + 16'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l1_advance) begin
      l1_coarse_row_q <= (l1_gy_q == 6'd1) ? l1_base_g2_q : l1_coarse_row_q + 16'(l1_gy_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!l1_known_q) begin
      l1_width_q <= l1_entry.width;
      l1_height_q <= l1_entry.height;
    end
  end

  always_ff @(posedge clk) begin
    l1_sizes_q <= frame_sizes(l1_width_q, l1_height_q);
  end

  logic         l2_known_q;
  row_t         l2_frame_q;
  frame_sizes_t l2_sizes_q;
  logic [9:0]   l2_width_q;
  logic [8:0]   l2_height_q;
  logic [4:0]   l2_gy_q;
  row_t         l2_base_q;
  row_t         l2_image_row_q;
  frame_t       l2_entry;
  logic         l2_advance;
  logic [8:0]   l2_last_row;

  assign l2_entry = frame_table[l2_frame_q[1:0]];
  assign l2_last_row = {2'b00, l2_height_q[8:2]} - 9'd1;

  // level-2 values for the next grid row and the next frame
  logic          l2_frame_end_q;
  logic          l2_clamp_next_q;
  row_t          l2_bottom_q;
  row_t          l2_next_base_q;
  level_column_t l2_last_q;

  always_ff @(posedge clk) begin
    l2_frame_end_q <= l2_gy_q + 5'd2 == l2_sizes_q.rows2;
    l2_clamp_next_q <= {2'b00, l2_gy_q, 2'b00} + 9'd7 > l2_last_row;
    l2_bottom_q <= offset_add(l2_base_q, 10'(l2_last_row));
    l2_next_base_q <= offset_add(l2_base_q, 10'(l2_height_q[8:2]));
    l2_last_q <= last_column({1'b0, l2_width_q[9:2]} - 9'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_known_q <= 1'b0;
      l2_frame_q <= '0;
      l2_gy_q <= '0;
      l2_base_q <= '0;
      g2_done_q <= '0;
      g2_ring_q <= -16'sd4;
      l2_image_row_q <= 16'd3;
    end else if (!l2_known_q) begin
      l2_known_q <= behind(l2_frame_q, frames_known);
    end else if (l2_advance) begin
      g2_done_q <= {g2_done_q[15:1] + 15'(l2_frame_end_q | g2_done_q[0]), g2_done_q[0] ^ ~l2_frame_end_q};
      g2_ring_q <= {g2_ring_q[15:1] + 15'(l2_frame_end_q | g2_ring_q[0]), g2_ring_q[0] ^ ~l2_frame_end_q};
      if (l2_frame_end_q) begin
        l2_known_q <= 1'b0;
        l2_frame_q <= l2_frame_q + 16'd1;
        l2_gy_q <= '0;
        l2_base_q <= l2_next_base_q;
        l2_image_row_q <= l2_next_base_q + 16'd3;
      end else begin
        l2_gy_q <= l2_gy_q + 5'd1;
        l2_image_row_q <= l2_clamp_next_q ? l2_bottom_q : l2_image_row_q + 16'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!l2_known_q) begin
      l2_width_q <= l2_entry.width;
      l2_height_q <= l2_entry.height;
    end
  end

  always_ff @(posedge clk) begin
    l2_sizes_q <= frame_sizes(l2_width_q, l2_height_q);
  end

  // CONSUMERS OF THE COARSE GRID ROWS
  row_t need_g2;     // lowest level-2 grid row level 1 will still read

  assign need_g2 = (l1_gy_q >= 6'd2) ? l1_coarse_row_q : l1_base_g2_q;

  // LEVEL-0 BATCH READY
  logic band_ok;
  logic g0_ring_ok;
  logic coarse_ok;
  logic engines_ok;
  logic batch_ok;

  assign band_ok = behind(cand_band_row_q, band_wr_row)
                 | ((cand_band_row_q == band_wr_row) & (band_wr_words > cand_band_word_q));
  assign g0_ring_ok = behind(cand_g0_ring_q, wrp_g0_need);
  logic coarse_running;   // the coarse row is the running level row, written past the batch's start flows

  assign coarse_ok = ~next_coarse_exists | behind(cand_coarse_row_q, g1_done_q) | coarse_running;

  always_comb begin
    engines_ok = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (!(e == 0 && solo_q) && 4'(ready_q[e] - cand_q_first_q) <= 4'(cand_more_q)) begin
        engines_ok = 1'b0;
      end
    end
  end

  assign batch_ok = next_known_q & cand_settled_q[SETTLE-1] & band_ok & g0_ring_ok & coarse_ok & start_ready & engines_ok;

  assign start_valid = next_known_q & coarse_ok;
  assign start_read = next_coarse_exists;
  assign start_base = 8'd96 + {2'b00, cand_coarse_row_q[1:0], 3'b000} + {3'b000, cand_coarse_row_q[1:0], 2'b00};
  assign start_p_first = next_p_q;
  assign start_phase = next_phase_q;
  assign start_points = next_points;

  // LEVEL ROWS READY
  logic       l1_ok;
  logic       l2_ok;
  logic [1:0] l1_coarse_low;   // coarse row mod 4, also before gy = 2

  assign l1_ok = l1_known_q
               & behind(l1_image_row_q, l1_done_rows)
               & ((l1_gy_q < 6'd2) | behind(l1_coarse_row_q, g2_done_q))
               & behind(g1_done_q, cand_g1_limit_q);
  assign l2_ok = l2_known_q
               & behind(l2_image_row_q, l2_done_rows)
               & behind(g2_ring_q, need_g2);
  assign l1_coarse_low = (l1_gy_q < 6'd2) ? l1_base_g2_q[1:0] + 2'd3 : l1_coarse_row_q[1:0];

  // MODES
  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    LEVEL,
    FLUSH
  } mode_t;

  mode_t      mode_q;
  logic [3:0] slots_left_q;
  logic       decide;
  logic       level2_q;
  logic       level2_pick;

  assign decide = ((mode_q == RUN) | solo_q) & (slot_cycle == 3'd0) & (slots_left_q == 4'd0);

  // A level row holds level 0 until it ends, so it starts only while level 0
  // waits for its rows or its frame. A wait for the engines' point buffers
  // ends within two slots. With two engines, engine 1 goes on alone when the
  // row starts at a point boundary, and engine 0 then takes level rows as they
  // come and joins again at a boundary when none is ready.
  logic level_room;
  logic level_start;

  assign level_room = ~next_known_q | ~cand_settled_q[SETTLE-1] | ~band_ok | ~g0_ring_ok | ~coarse_ok;

  if (ENGINES > 1) begin : g_solo
    logic boundary;

    // A level-1 row that the candidate's next grid row starts from may also
    // start at a boundary while level 0 could go on, and it goes before a
    // level-2 row, so that the next grid row need not wait for its coarse
    // words. The row is registered from the candidate two cycles behind it.
    logic urgent_row_valid_q;   // the next grid row starts from a new level-1 row
    row_t urgent_row_q;
    logic l1_urgent;

    always_ff @(posedge clk) begin
      urgent_row_valid_q <= next_gy_q[0];
      urgent_row_q <= (next_gy_q >= 7'd3) ? cand_coarse_row_q + 16'd1 : next_base_g1_q;
    end

    assign l1_urgent = l1_ok & urgent_row_valid_q & (g1_done_q == urgent_row_q);

    assert property (@(posedge clk) disable iff (!rst_n)
                     decide & next_known_q
                     |-> (urgent_row_valid_q == next_gy_q[0])
                         & (~next_gy_q[0] | (urgent_row_q == next_base_g1_q + 16'((next_gy_q >> 1)))))
      else $error("registered level-1 row of the next grid row is stale at a decision");

    assign boundary = next_phase_q == 2'd0;
    assign level_start = decide & (mode_q == RUN)
                       & (((l1_ok | l2_ok) & (level_room | solo_q)) | (l1_urgent & boundary));
    assign solo_switch = decide & (mode_q == RUN) & boundary
                       & (solo_q ? ~(l1_ok | l2_ok) : ((l1_ok | l2_ok) & level_room) | l1_urgent);
    // From the rejoin point on, engine 1's buffers hold pair points, so no solo
    // batch goes there, even when a level row cancels the rejoin at that decision.
    assign advance = decide & batch_ok & ~solo_switch & ~(level_start & ~solo_q) & ~(rejoin_q & boundary);
    assign level2_pick = l2_ok & ~l1_urgent;

    // EARLY REJOIN
    // Once engine 0 is free in the solo order and no level row can run, the
    // candidate returns to the pair order at its next boundary. Both walks
    // restart at that point as soon as engine 1 has every point before it, so
    // that the first pair batch need not wait for them. A level row that
    // becomes ready first, or at the decision on the rejoin point, cancels
    // this, and engine 1 restarts at that point in the solo order.
    logic [7:0] rejoin_solo_p;   // next boundary of the solo candidate
    logic [3:0] rejoin_point;
    logic       rejoin_start;
    logic       rejoin_cancel;

    assign rejoin_solo_p = next_p_q + ((next_phase_q == 2'd1) ? 8'd3 : (next_phase_q == 2'd2) ? 8'd2 : 8'd0);
    assign rejoin_point = next_q_row_q + 4'(rejoin_solo_p);
    assign rejoin_start = solo_q & ~rejoin_q & ~decide & ~(|switch_hold_q) & (mode_q == RUN)
                        & ~(l1_ok | l2_ok) & next_known_q & (rejoin_solo_p < next_points)
                        & (4'(ready_q[1] - rejoin_point) < 4'd8);
    assign rejoin_cancel = rejoin_q & level_start;

    // In the solo order a walk restarts at the candidate's next boundary. The
    // points before it are in their buffers in the solo order, and a running
    // batch may still read them, so they are not fetched again.
    assign resume_p = rejoin_q ? rejoin_p_q : solo_q ? rejoin_solo_p : next_p_q;
    assign resume_q = rejoin_q ? rejoin_point_q : solo_q ? rejoin_point : next_q_row_q + 4'(next_p_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        solo_q <= 1'b0;
        switch_hold_q <= '0;
        rejoin_q <= 1'b0;
      end else begin
        solo_q <= solo_q ^ solo_switch;
        switch_hold_q <= {switch_hold_q[1:0], (solo_switch & ~rejoin_q) | rejoin_start | rejoin_cancel};
        rejoin_q <= (rejoin_q | rejoin_start) & ~solo_switch & ~rejoin_cancel;
      end
    end

    always_ff @(posedge clk) begin
      if (rejoin_start) begin
        rejoin_p_q <= rejoin_solo_p >> 1;
        rejoin_point_q <= rejoin_point;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     solo_switch & rejoin_q
                     |-> (rejoin_p_q == (next_p_q >> 1)) & (rejoin_point_q == next_q_row_q + 4'(next_p_q)))
      else $error("the walks rejoined at another point than the candidate");

    // While engine 0 runs the level-1 row that the candidate starts from, engine 1
    // may start points whose coarse words are written. The start-flow unit reads
    // the words of cx and cx + 1, so cx + 1 is compared.
    logic [5:0] coarse_word_q;

    always_ff @(posedge clk) begin
      coarse_word_q <= 6'(split7(8'(next_gx >> 1) + 8'd1) >> 3);
    end

    // The progress count still holds the row before in the cycle of level_go.
    assign coarse_running = ((mode_q == LEVEL) | (mode_q == FLUSH)) & ~level_go & ~level2_q
                          & (cand_coarse_row_q == g1_done_q) & (6'(level_written) > coarse_word_q);

    assert property (@(posedge clk) disable iff (!rst_n)
                     decide & coarse_running
                     |-> coarse_word_q == 6'(div7(8'(next_gx >> 1) + 8'd1)))
      else $error("coarse word of the candidate is stale at a decision");

    // Engine 0 restarts its walk when it joins again, engine 1 at every change
    // of order, either of them at the rejoin point when it is known early.
    assign prefetch_hold[0] = (mode_q != RUN) | (solo_q & ~rejoin_q) | (|switch_hold_q);
    assign prefetch_hold[1] = ((mode_q != RUN) & ~solo_q) | (|switch_hold_q);
  end else begin : g_pair
    assign level_start = decide & level_room & (l1_ok | l2_ok);
    assign solo_switch = 1'b0;
    assign advance = decide & batch_ok;
    assign level2_pick = l2_ok;
    assign solo_q = 1'b0;
    assign switch_hold_q = '0;
    assign rejoin_q = 1'b0;
    assign rejoin_p_q = '0;
    assign rejoin_point_q = '0;
    assign resume_p = next_p_q;
    assign resume_q = next_q_row_q + 4'(next_p_q);
    assign coarse_running = 1'b0;
    assign prefetch_hold[0] = mode_q != RUN;
  end

  assign solo = solo_q;
  assign walk_solo = solo_q & ~rejoin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= RUN;
      slots_left_q <= '0;
      level2_q <= 1'b0;
      batch_go <= 1'b0;
      level_go <= 1'b0;
    end else begin
      batch_go <= advance;
      level_go <= 1'b0;
      if (advance) begin
        slots_left_q <= 4'd11;
      end else if (slot_cycle == 3'd0 && slots_left_q != 4'd0) begin
        slots_left_q <= slots_left_q - 4'd1;
      end
      case (mode_q)
        RUN: begin
          if (level_start) begin
            mode_q <= DRAIN;
            level2_q <= level2_pick;
          end
        end
        DRAIN: begin
          if (solo_q ? engine_idle[0] : &engine_idle) begin
            mode_q <= LEVEL;
            level_go <= 1'b1;
          end
        end
        LEVEL: begin
          if (level_done) begin
            mode_q <= FLUSH;
          end
        end
        default: begin
          if (level_flushed) begin
            mode_q <= RUN;
          end
        end
      endcase
    end
  end

  assign l1_advance = (mode_q == FLUSH) & level_flushed & ~level2_q;
  assign l2_advance = (mode_q == FLUSH) & level_flushed & level2_q;

  // BATCH AND LEVEL DESCRIPTORS
  always_ff @(posedge clk) begin
    if (advance) begin
      batch.top <= next_gy_q == 7'd0;
      batch.bottom <= cand_frame_end_q;
      batch.slot_y <= next_slot_y_q;
      batch.words <= next_sizes_q.band_words;
      batch.p_first <= next_p_q;
      batch.phase <= next_phase_q;
      batch.points <= next_points;
      batch.q_first <= cand_q_first_q;
      row_open <= next_p_q == 8'd0;
      row_last_word <= cand_row_words_q - 5'd1;
      row_tail_mask <= cand_tail_mask_q;
    end
  end

  always_ff @(posedge clk) begin
    resume_point.frame <= next_frame_q;
    resume_point.base_row <= next_base_row_q;
    resume_point.base_slot <= next_base_slot_q;
    resume_point.gy <= next_gy_q;
    resume_point.p <= resume_p;
    resume_point.q <= resume_q;
  end

  always_ff @(posedge clk) begin
    if (mode_q == DRAIN) begin
      if (level2_q) begin
        level_row.level2 <= 1'b1;
        level_row.top <= l2_gy_q == 5'd0;
        level_row.slot_y <= {1'b0, 3'(l2_base_q[2:0] + {l2_gy_q[0], 2'b00})};
        level_row.points <= 7'(l2_sizes_q.points2);
        level_row.last <= l2_last_q;
        level_row.start_read <= 1'b0;
        level_row.start_base <= '0;
        level_write_base <= 8'd144 + {3'b000, g2_done_q[1:0], 2'b00} + {4'b0000, g2_done_q[1:0], 1'b0};
        level_words <= 5'(split7({2'b00, l2_sizes_q.points2} + 8'd6) >> 3);
      end else begin
        level_row.level2 <= 1'b0;
        level_row.top <= l1_gy_q == 6'd0;
        level_row.slot_y <= l1_slot_y_q;
        level_row.points <= l1_sizes_q.points1;
        level_row.last <= l1_last_q;
        level_row.start_read <= l1_gy_q >= 6'd2;
        level_row.start_base <= 8'd144 + {3'b000, l1_coarse_low, 2'b00} + {4'b0000, l1_coarse_low, 1'b0};
        level_write_base <= 8'd96 + {2'b00, g1_done_q[1:0], 3'b000} + {3'b000, g1_done_q[1:0], 2'b00};
        level_words <= 5'(split7({1'b0, l1_sizes_q.points1} + 8'd6) >> 3);
      end
    end
  end

  // RETIRE
  // A point's buffer is free once the last context using it has passed its
  // final S1, which copies the parameters into the solve pipeline. The first
  // point of a batch is free 67 + 6 (2 - phase) cycles after the go, the
  // rest 85 cycles after it. Two batches can be open at a time.
  logic [1:0]      retire_valid_q;
  logic [1:0][6:0] retire_timer_q;
  logic [1:0][6:0] retire_early_q;
  logic [1:0][3:0] retire_first_q;
  logic [1:0][3:0] retire_next_q;
  logic            retire_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
      retire_slot_q <= 1'b0;
      retire_q <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (retire_valid_q[e]) begin
          retire_timer_q[e] <= retire_timer_q[e] + 7'd1;
          if (retire_timer_q[e] == retire_early_q[e]) begin
            retire_q <= retire_first_q[e];
          end
          if (retire_timer_q[e] == 7'd85) begin
            retire_valid_q[e] <= 1'b0;
            retire_q <= retire_next_q[e];
          end
        end
      end
      if (advance) begin
        retire_valid_q[retire_slot_q] <= 1'b1;
        retire_timer_q[retire_slot_q] <= 7'd0;
        retire_early_q[retire_slot_q] <= 7'd79 - 7'({next_phase_q, 2'b00}) - 7'({next_phase_q, 1'b0});
        retire_first_q[retire_slot_q] <= cand_q_first_q + 4'd1;
        retire_next_q[retire_slot_q] <= cand_successor_q;
        retire_slot_q <= ~retire_slot_q;
      end
    end
  end

  // NEEDS
  // Source rows of a running batch stay needed until its last read, 76 cycles after its go.
  logic [6:0] read_hold_q;
  row_t       batch_need_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold_q <= '0;
    end else if (advance) begin
      read_hold_q <= 7'd76;
    end else if (read_hold_q != 7'd0) begin
      read_hold_q <= read_hold_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      batch_need_q <= cand_need_q;
    end
  end

  // The first source row of a grid row from gy = 1 on is read by no later
  // grid row, so its words are released from the left as the batches pass.
  // A batch reads from four times its first grid column less 18 (window,
  // clamp and bilinear column). Two batches can be reading, so the release
  // follows the earlier one while it reads. The need and its words are
  // registered together a cycle late, after the division by ten.
  logic [7:0] batch_p_q;       // first grid column of the last batch
  logic [7:0] earlier_p_q;     // first grid column of the batch before, on the same row
  logic       batch_top_q;
  logic [7:0] release_p;
  logic       release_none;
  row_t       need_early_q;
  logic [9:0] release_column_q;

  assign release_p = (read_hold_q != 7'd0) ? earlier_p_q : next_gx;
  assign release_none = (read_hold_q != 7'd0) ? batch_top_q : (next_gy_q == 7'd0);

  always_ff @(posedge clk) begin
    if (advance) begin
      batch_p_q <= next_gx;
      earlier_p_q <= (next_p_q == 8'd0) ? 8'd0 : (read_hold_q != 7'd0) ? batch_p_q : next_gx;
      batch_top_q <= next_gy_q == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] column;

    column = 12'({release_p, 2'b00});
    if (!rst_n) begin
      need_early_q <= '0;
      release_column_q <= '0;
    end else begin
      need_early_q <= (read_hold_q != 7'd0) ? batch_need_q : cand_need_q;
      release_column_q <= (release_none | (column < 12'd20)) ? 10'd0 : 10'(column - 12'd20);
    end
  end

  always_ff @(posedge clk) begin
    logic [19:0] scaled;

    scaled = 20'(release_column_q) * 20'd205;
    if (!rst_n) begin
      eng_band_need <= '0;
      eng_band_words <= '0;
      eng_l1_need <= '0;
      eng_l2_need <= '0;
    end else begin
      eng_band_need <= need_early_q;
      eng_band_words <= 6'(scaled >> 11);
      eng_l1_need <= l1_base_q + 16'((l1_gy_q == 6'd0) ? 9'd0 : {1'b0, l1_gy_q, 2'b00} - 9'd3);
      eng_l2_need <= l2_base_q + 16'((l2_gy_q == 5'd0) ? 9'd0 : {2'b00, l2_gy_q, 2'b00} - 9'd3);
    end
  end

  // CHECKS
  // The registered rows agree with the pointers whenever a decision reads them.
  assert property (@(posedge clk) disable iff (!rst_n)
                   decide & next_known_q & cand_settled_q[SETTLE-1]
                   |-> (cand_band_row_q == next_base_row_q + 16'((next_gy_q + 7'd1 == next_sizes_q.rows0)
                                                                 ? {next_gy_q, 2'b11} : {next_gy_q, 2'b00} + 9'd5))
                       & (cand_band_word_q == div10((cand_last_x_q >= next_width_q) ? next_width_q - 10'd1 : cand_last_x_q))
                       & (cand_last_x_q == (solo_q ? 10'({next_last_p, 2'b00} + 19)
                                                  : 10'({next_last_p, 2'b00} * ENGINES + 4 * (ENGINES - 1) + 19)))
                       & (cand_g0_ring_q == next_base_g0_q + 16'(next_gy_q) - 16'd4)
                       & (cand_need_q == next_base_row_q + 16'((next_gy_q == 7'd0) ? 9'd0 : {next_gy_q, 2'b00} - 9'd4))
                       & (cand_row_words_q == 5'(div7(next_sizes_q.points0 + 8'd6)))
                       & (cand_next_base_row_q == next_base_row_q + 16'(next_height_q))
                       & (cand_next_base_g0_q == next_base_g0_q + 16'(next_sizes_q.rows0))
                       & (cand_next_base_g1_q == next_base_g1_q + 16'(next_sizes_q.rows1))
                       & (cand_frame_slot_q == slot_add(next_base_slot_q, 6'(mod12(next_height_q))))
                       & (cand_g1_limit_q == next_base_g1_q + 16'(next_coarse_exists ? next_coarse : 7'd0) + 16'd4)
                       & (cand_coarse_row_q == next_base_g1_q + 16'(next_coarse)))
    else $error("registered level-0 candidate rows are stale at a decision");

  // A level row reads sizes that have settled.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (mode_q == DRAIN) & ~level2_q
                   |-> (l1_sizes_q == frame_sizes(l1_width_q, l1_height_q))
                       & (l1_last_q.word == 7'((18'(l1_width_q[9:1] - 9'd1) * 18'd171) >> 9))
                       & (l1_last_q.pixel == 2'((l1_width_q[9:1] - 9'd1)
                                                - 9'((18'(l1_width_q[9:1] - 9'd1) * 18'd171) >> 9) * 9'd3)))
    else $error("level-1 row loaded before its sizes settled");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (mode_q == DRAIN) & level2_q
                   |-> (l2_sizes_q == frame_sizes(l2_width_q, l2_height_q))
                       & (l2_last_q.word == 7'((18'({1'b0, l2_width_q[9:2]} - 9'd1) * 18'd171) >> 9))
                       & (l2_last_q.pixel == 2'(({1'b0, l2_width_q[9:2]} - 9'd1)
                                                - 9'((18'({1'b0, l2_width_q[9:2]} - 9'd1) * 18'd171) >> 9) * 9'd3)))
    else $error("level-2 row loaded before its sizes settled");

  // A decision falls in the settling cycles only for a frame that was waited
  // for, which has no band rows written yet, so settling never holds back a batch.
  assert property (@(posedge clk) disable iff (!rst_n)
                   decide & next_known_q & ~cand_settled_q[SETTLE-1]
                   |-> $signed(next_base_row_q + 16'd4 - band_wr_row) >= 0)
    else $error("a level-0 batch was held back while its frame settled");

  assert property (@(posedge clk) disable iff (!rst_n)
                   l1_known_q
                   |-> (l1_image_row_q == l1_base_q + 16'(({l1_gy_q, 2'b00} + 9'd4 > l1_last_row)
                                                          ? l1_last_row : {l1_gy_q, 2'b00} + 9'd4))
                       & ((l1_gy_q < 6'd2) | (l1_coarse_row_q == l1_base_g2_q + 16'((l1_gy_q >> 1) - 6'd1))))
    else $error("registered level-1 rows disagree with the pointer");

  assert property (@(posedge clk) disable iff (!rst_n)
                   l2_known_q
                   |-> l2_image_row_q == l2_base_q + 16'(({l2_gy_q, 2'b00} + 9'd3 > l2_last_row)
                                                          ? l2_last_row : {l2_gy_q, 2'b00} + 9'd3))
    else $error("registered level-2 rows disagree with the pointer");

endmodule
