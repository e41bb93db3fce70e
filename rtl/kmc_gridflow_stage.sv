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
  input  logic [7:0]                  row_points,
  input  logic [4:0]                  row_words,
  output row_t                        g0_wr_row,
  output logic [4:0]                  g0_wr_words,

  // LEVEL ROWS
  input  logic                        level_go,
  input  logic [7:0]                  level_write_base,
  input  logic [6:0]                  level_points,
  input  logic [4:0]                  level_words,
  output logic                        level_flushed,

  // WRITES, ALWAYS SERVED
  output logic [2:0]                  write_valid,
  output logic [2:0][7:0]             write_addr,
  output logic [2:0][127:0]           write_data
);

  // ROW SIZES BY RUNNING ROW MOD 4
  logic [3:0][7:0] size_points_q;
  logic [3:0][4:0] size_words_q;
  logic [1:0]      open_row_q;     // running row mod 4 of the next row to open
  logic            size_clock;

  kmc_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (batch_go & row_open),
    .test_enable (scan_en),
    .gated_clock (size_clock)
  );

  always_ff @(posedge size_clock) begin
    size_points_q[open_row_q] <= row_points;
    size_words_q[open_row_q] <= row_words;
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
      take = final_flow[0];
      for (int e = 0; e < ENGINES; e++) begin
        if (final_valid[e] && final_flow[e].k == k) begin
          hit = 1'b1;
          take = final_flow[e];
        end
      end
    end

    logic [5:0]  word;
    logic [2:0]  point;
    logic [17:0] bits;
    logic        level_hit;

    assign word = div7(take.gx);
    assign point = 3'(take.gx - 8'(word) * 8'd7);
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
    logic [7:0]            points;
    logic [4:0]            last_word;
    logic [6:0]            mask_next;
    logic [6:0][17:0]      bank_next;
    logic                  bank;
    logic                  take_level0;
    logic [1:0]            drain;
    logic                  drain_bank;
    logic                  complete;

    assign points = size_points_q[row_q[k][1:0]];
    assign last_word = size_words_q[row_q[k][1:0]] - 5'd1;
    assign bank = word[0];
    assign take_level0 = hit & ~level_hit;

    always_comb begin
      bank_next = bank_q[bank];
      bank_next[point] = bits;
      mask_next = mask_q[bank];
      mask_next[point] = 1'b1;
    end

    for (genvar b = 0; b < 2; b++) begin : g_drain
      assign full[b] = mask_q[b] == ((bank_word_q[b] == last_word)
                       ? 7'((8'd1 << (points - 8'({bank_word_q[b], 3'b000} - {3'b000, bank_word_q[b]}))) - 8'd1)
                       : 7'h7f);
      assign drain[b] = full[b] & (bank_word_q[b] == words_q[k]);
    end

    assign drain_bank = drain[1];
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
    logic             level_complete;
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
      write_addr_q <= level_complete ? level_base_q + 8'(word) : row_base + 8'(bank_word_q[drain_bank]);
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

  // LEVEL-0 PROGRESS
  // Rows are reported complete only when all three macros have them.
  always_ff @(posedge clk) begin
    row_t       low_row;
    logic [4:0] low_words;
    low_row = row_q[0];
    for (int k = 1; k < 3; k++) begin
      if ($signed(row_q[k] - low_row) < 0) begin
        low_row = row_q[k];
      end
    end
    low_words = 5'd31;
    for (int k = 0; k < 3; k++) begin
      if (row_q[k] == low_row && words_q[k] < low_words) begin
        low_words = words_q[k];
      end
    end
    if (!rst_n) begin
      g0_wr_row <= '0;
      g0_wr_words <= '0;
    end else begin
      g0_wr_row <= low_row;
      g0_wr_words <= low_words;
    end
  end

  // CHECKS
  // A final never lands in a bank whose word is still waiting for its turn.
  for (genvar k = 0; k < 3; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(g_macro[k].take_level0 & g_macro[k].full[g_macro[k].bank]))
      else $error("grid-flow final of subframe %0d hit a bank that still waits to be written", k);
  end

endmodule
