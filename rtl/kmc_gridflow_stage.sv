// Grid-flow staging that gathers final flows into seven-point words.
module kmc_gridflow_stage
  import kmc_pkg::*;
  import kmc_flow_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // FINAL FLOWS
  input  logic [ENGINES-1:0]          final_valid,
  input  final_flow_t [ENGINES-1:0]   final_flow,

  // LEVEL-0 ROWS
  input  logic                        batch_go,
  input  logic                        row_open,
  input  logic [4:0]                  row_last_word,
  input  logic [6:0]                  row_tail_mask,     // points of the last word
  output row_t                        g0_wr_row,
  output logic [4:0]                  g0_wr_words,

  // LEVEL ROWS
  input  logic                        level_go,
  input  logic [7:0]                  level_write_base,
  input  logic [6:0]                  level_points,
  input  logic [4:0]                  level_words,
  output logic                        level_flushed,
  output logic [4:0]                  level_written,     // words of the level row in all three macros

  // WRITES, ALWAYS SERVED
  output logic [2:0]                  write_valid,
  output logic [2:0][7:0]             write_addr,
  output logic [2:0][127:0]           write_data
);

  // WORD AND POINT OF A GRID COLUMN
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

  // RUNNING COMPARE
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

  // FINAL FLOW CAPTURE
  // Finals from the engines are registered before any decoding, so the
  // staging runs one cycle behind them.
  localparam int SOURCES = (ENGINES > 1) ? ENGINES + 1 : ENGINES;

  logic [SOURCES-1:0]        final_valid_q;
  final_flow_t [SOURCES-1:0] final_flow_q;

  if (ENGINES > 1) begin : g_defer
    // A level final of engine 0 can meet a level-0 final of engine 1 on one
    // subframe while engine 1 runs alone. It then waits a cycle in a third
    // source, since level finals of one subframe are at least three cycles apart.
    logic        collide;
    logic        deferred_valid_q;
    final_flow_t deferred_q;

    assign collide = final_valid[0] & final_valid[1] & (final_flow[0].k == final_flow[1].k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_valid_q <= '0;
        deferred_valid_q <= 1'b0;
      end else begin
        final_valid_q <= {deferred_valid_q, final_valid[ENGINES-1:1], final_valid[0] & ~collide};
        deferred_valid_q <= collide;
      end
    end

    always_ff @(posedge clk) begin
      final_flow_q <= {deferred_q, final_flow};
      deferred_q <= final_flow[0];
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_valid_q <= '0;
      end else begin
        final_valid_q <= final_valid;
      end
    end

    always_ff @(posedge clk) begin
      final_flow_q <= final_flow;
    end
  end

  // ROW SIZES BY RUNNING ROW MOD 4
  logic [3:0][4:0] size_last_q;
  logic [3:0][6:0] size_tail_q;
  logic [1:0]      open_row_q;     // running row mod 4 of the next row to open
  logic            size_clock;

  kmc_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (batch_go & row_open),
    .test_enable (scan_en),
    .gated_clock (size_clock)
  );

  always_ff @(posedge size_clock) begin
    size_last_q[open_row_q] <= row_last_word;
    size_tail_q[open_row_q] <= row_tail_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_row_q <= '0;
    end else if (batch_go && row_open) begin
      open_row_q <= open_row_q + 2'd1;
    end
  end

  // LEVEL ROW
  logic       level_clock;
  logic [7:0] level_base_q;
  logic [6:0] level_points_q;
  logic [4:0] level_words_q;
  logic       level_open_q;

  kmc_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_go),
    .test_enable (scan_en),
    .gated_clock (level_clock)
  );

  always_ff @(posedge level_clock) begin
    level_base_q <= level_write_base;
    level_points_q <= level_points;
    level_words_q <= level_words;
  end

  // ONE MACRO PER MOVING SUBFRAME
  row_t [2:0]       row_q;          // running level-0 grid row being written
  logic [2:0][4:0]  words_q;        // its words written
  logic [2:0][4:0]  level_written_q;

  for (genvar k = 0; k < 3; k++) begin : g_macro
    // Final flow of this subframe, at most one a cycle.
    logic        hit;
    final_flow_t take;

    always_comb begin
      hit = 1'b0;
      take = final_flow_q[0];
      for (int e = 0; e < SOURCES; e++) begin
        if (final_valid_q[e] && final_flow_q[e].k == k) begin
          hit = 1'b1;
          take = final_flow_q[e];
        end
      end
    end

    logic [5:0]  word;
    logic [2:0]  point;
    logic [17:0] bits;
    logic        level_hit;

    assign {word, point} = split7(take.gx);
    assign bits = {take.flag, take.flow.v, take.flow.u};
    assign level_hit = take.level != 2'd0;

    // level-0 words, two banks by word parity
    // The last word of a row can fill before the one ahead of it, so a full
    // bank waits until it is the next word of the row, which keeps the
    // progress count contiguous.
    logic [1:0][6:0][17:0] bank_q;
    logic [1:0][6:0]       mask_q;
    logic [1:0][4:0]       bank_word_q;
    logic [1:0]            full;
    logic [4:0]            last_word;
    logic [6:0]            tail_mask;
    logic [6:0]            mask_next;
    logic [6:0][17:0]      bank_next;
    logic                  bank;
    logic                  take_level0;
    logic [1:0]            drain;
    logic                  drain_bank;
    logic                  complete;
    logic                  level_complete;
    logic                  level_first;      // a level word takes the write port this cycle

    assign last_word = size_last_q[row_q[k][1:0]];
    assign tail_mask = size_tail_q[row_q[k][1:0]];
    assign bank = word[0];
    assign take_level0 = hit & ~level_hit;

    always_comb begin
      bank_next = bank_q[bank];
      bank_next[point] = bits;
      mask_next = mask_q[bank];
      mask_next[point] = 1'b1;
    end

    for (genvar b = 0; b < 2; b++) begin : g_drain
      // Every full pattern has point 0, which keeps an empty bank from matching
      // the size registers before their first row.
      assign full[b] = mask_q[b][0] & (mask_q[b] == ((bank_word_q[b] == last_word) ? tail_mask : 7'h7f));
      assign drain[b] = full[b] & (bank_word_q[b] == words_q[k]) & ~level_first;
    end

    // While engine 1 runs alone a level word and a level-0 word can complete
    // together. The level word goes first and the full bank drains a cycle later.
    assign level_first = (ENGINES > 1) & level_complete;

    // A draining bank holds the next word of the row, so its parity names it.
    assign drain_bank = words_q[k][0];
    assign complete = |drain;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic             bank_clock;
      logic [6:0][17:0] data_q;
      logic [6:0]       valid_q;
      logic [4:0]       word_q;
      logic             fill;

      assign fill = take_level0 & (bank == b);

      kmc_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (fill | drain[b] | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        if (!rst_n) begin
          valid_q <= '0;
        end else begin
          valid_q <= fill ? mask_next : 7'd0;
        end
      end

      always_ff @(posedge bank_clock) begin
        data_q <= bank_next;
        word_q <= 5'(word);
      end

      assign bank_q[b] = data_q;
      assign mask_q[b] = valid_q;
      assign bank_word_q[b] = word_q;
    end

    // level words, one bank, points arrive in order
    logic [6:0][17:0] level_bank_q;
    logic [6:0][17:0] level_next;
    logic             level_bank_clock;
    logic [6:0]       level_last;

    assign level_last = level_points_q - 7'd1;
    assign level_complete = hit & level_hit & ((point == 3'd6) | (take.gx == {1'b0, level_last}));

    always_comb begin
      level_next = level_bank_q;
      level_next[point] = bits;
    end

    kmc_clock_gate u_level_bank_gate (
      .clk         (clk),
      .enable      (hit & level_hit),
      .test_enable (scan_en),
      .gated_clock (level_bank_clock)
    );

    always_ff @(posedge level_bank_clock) begin
      level_bank_q <= level_next;
    end

    // write port
    // Points that were not filled in this word are written as zero.
    logic [6:0][17:0] bank_word;
    logic [6:0][17:0] level_word;
    logic [7:0]       row_base;

    assign row_base = 8'(row_q[k][1:0]) * 8'd23;

    always_comb begin
      for (int p = 0; p < 7; p++) begin
        bank_word[p] = mask_q[drain_bank][p] ? bank_q[drain_bank][p] : 18'd0;
        level_word[p] = (3'(p) <= point) ? level_next[p] : 18'd0;
      end
    end

    logic        write_valid_q;
    logic [7:0]  write_addr_q;
    logic [127:0] write_data_q;
    row_t        row_local_q;
    logic [4:0]  words_local_q;
    logic [4:0]  written_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid_q <= 1'b0;
      end else begin
        write_valid_q <= complete | level_complete;
      end
    end

    always_ff @(posedge clk) begin
      write_addr_q <= level_complete ? level_base_q + 8'(word) : row_base + 8'(words_q[k]);
      write_data_q <= {2'b00, level_complete ? level_word : bank_word};
    end

    assign write_valid[k] = write_valid_q;
    assign write_addr[k] = write_addr_q;
    assign write_data[k] = write_data_q;

    // progress
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_local_q <= '0;
        words_local_q <= '0;
        written_q <= '0;
      end else begin
        if (complete) begin
          if (words_local_q == last_word) begin
            row_local_q <= row_local_q + 16'd1;
            words_local_q <= '0;
          end else begin
            words_local_q <= words_local_q + 5'd1;
          end
        end
        if (level_go) begin
          written_q <= '0;
        end else if (level_complete) begin
          written_q <= written_q + 5'd1;
        end
      end
    end

    assign row_q[k] = row_local_q;
    assign words_q[k] = words_local_q;
    assign level_written_q[k] = written_q;
  end

  // LEVEL ROW FLUSHED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_open_q <= 1'b0;
      level_flushed <= 1'b0;
    end else begin
      level_flushed <= level_open_q & (level_written_q[0] == level_words_q)
                     & (level_written_q[1] == level_words_q) & (level_written_q[2] == level_words_q)
                     & ~level_flushed;
      if (level_go) begin
        level_open_q <= 1'b1;
      end else if (level_flushed) begin
        level_open_q <= 1'b0;
      end
    end
  end

  // LEVEL ROW PROGRESS
  // Only two engines use it, to start level-0 points behind a coarse row that is still running.
  if (ENGINES > 1) begin : g_level_progress
    always_ff @(posedge clk) begin
      logic [4:0] low;
      low = (level_written_q[1] < level_written_q[0]) ? level_written_q[1] : level_written_q[0];
      low = (level_written_q[2] < low) ? level_written_q[2] : low;
      if (!rst_n || level_go) begin
        level_written <= '0;
      end else begin
        level_written <= low;
      end
    end

    // The count of a new row starts from zero, never from the row before.
    for (genvar k = 0; k < 3; k++) begin : g_check
      assert property (@(posedge clk) disable iff (!rst_n) level_written <= level_written_q[k])
        else $error("level row progress ahead of grid-flow macro %0d", k);
    end
  end else begin : g_no_level_progress
    assign level_written = '0;
  end

  // LEVEL-0 PROGRESS
  // Rows are reported complete only when all three macros have them.
  logic [2:0] at_low;       // macro is on the lowest row
  logic [2:0] low_pick;     // fewest words among those
  row_t       low_row;
  logic [4:0] low_words;

  always_comb begin
    logic       second_behind;
    logic       third_behind;
    logic [1:0] low_macro;
    second_behind = behind(row_q[1], row_q[0]);
    third_behind = second_behind ? behind(row_q[2], row_q[1]) : behind(row_q[2], row_q[0]);
    low_macro = third_behind ? 2'd2 : second_behind ? 2'd1 : 2'd0;
    at_low[0] = (low_macro == 2'd0) | ((low_macro == 2'd1) & (row_q[0] == row_q[1]))
              | ((low_macro == 2'd2) & (row_q[0] == row_q[2]));
    at_low[1] = (low_macro == 2'd1) | ((low_macro == 2'd0) & (row_q[1] == row_q[0]))
              | ((low_macro == 2'd2) & (row_q[1] == row_q[2]));
    at_low[2] = (low_macro == 2'd2) | ((low_macro == 2'd0) & (row_q[2] == row_q[0]))
              | ((low_macro == 2'd1) & (row_q[2] == row_q[1]));
    low_row = row_q[low_macro];
    for (int k = 0; k < 3; k++) begin
      low_pick[k] = at_low[k];
      for (int j = 0; j < 3; j++) begin
        if (j < k) begin
          low_pick[k] = low_pick[k] & (~at_low[j] | (words_q[k] < words_q[j]));
        end else if (j > k) begin
          low_pick[k] = low_pick[k] & (~at_low[j] | (words_q[k] <= words_q[j]));
        end
      end
    end
    low_words = '0;
    for (int k = 0; k < 3; k++) begin
      low_words = low_words | (low_pick[k] ? words_q[k] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_wr_row <= '0;
      g0_wr_words <= '0;
    end else begin
      g0_wr_row <= low_row;
      g0_wr_words <= low_words;
    end
  end

  // CHECKS
  // At most one final of each subframe a cycle.
  for (genvar k = 0; k < 3; k++) begin : g_one_final
    logic [SOURCES-1:0] match;

    for (genvar e = 0; e < SOURCES; e++) begin : g_source
      assign match[e] = final_valid_q[e] & (final_flow_q[e].k == k);
    end

    assert property (@(posedge clk) disable iff (!rst_n) (match & (match - 1'b1)) == '0)
      else $error("two grid-flow finals of subframe %0d in one cycle", k);
  end

  // A final never lands in a bank whose word is still waiting for its turn.
  for (genvar k = 0; k < 3; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(g_macro[k].take_level0 & g_macro[k].full[g_macro[k].bank]))
      else $error("grid-flow final of subframe %0d hit a bank that still waits to be written", k);
  end

endmodule
