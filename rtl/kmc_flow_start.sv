// Start flows of the next level-0 batch, read from the level-1 grid row above.
module kmc_flow_start
  import kmc_pkg::*;
  import kmc_flow_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // CANDIDATE BATCH
  input  logic                          batch_go,      // the candidate moves on after this cycle
  input  logic                          solo,          // engine 1 alone takes every point of the row
  input  logic                          start_valid,
  input  logic                          start_read,
  input  logic [7:0]                    start_base,
  input  logic [7:0]                    p_first,
  input  logic [1:0]                    phase,
  input  logic [7:0]                    points,
  output logic                          start_ready,
  output flow_t [ENGINES-1:0][3:0]      start_flow,

  // GRID-FLOW READS
  output logic [2:0]                    read_req,
  output logic [2:0][7:0]               read_addr,
  input  logic [2:0]                    read_grant,
  input  logic [2:0][127:0]             gf_rdata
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

  // CONTEXTS OF THE CANDIDATE
  // cx = gx div 2 covers at most two neighbours, so every subframe needs one
  // or two words of the coarse row. The candidate holds from the cycle after
  // batch_go, and its first read data come three cycles later, so the
  // contexts are registered.
  logic [6:0]                   cx_low;
  logic [5:0]                   word_low;
  logic [5:0]                   word_high;
  logic [5:0]                   word_low_q;
  logic [5:0]                   word_high_q;
  logic [ENGINES-1:0][3:0]      context_valid_q;
  logic [ENGINES-1:0][3:0][2:0] context_macro_q;   // one-hot k
  logic [ENGINES-1:0][3:0][6:0] context_point_q;   // one-hot point of the word
  logic [ENGINES-1:0][3:0]      context_low_q;     // cx is in the low word
  logic [ENGINES-1:0][3:0]      context_high_q;

  logic alone;
  logic restart;    // the candidate moved on

  assign alone = (ENGINES > 1) & solo;
  assign cx_low = alone ? 7'(p_first >> 1) : 7'((p_first * ENGINES) >> 1);
  assign word_low = 6'(split7({1'b0, cx_low}) >> 3);
  assign word_high = 6'(split7({1'b0, cx_low} + 8'd1) >> 3);

  always_ff @(posedge clk) begin
    word_low_q <= word_low;
    word_high_q <= word_high;
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < 4; c++) begin
        logic [2:0] position;
        logic [2:0] order;
        logic [7:0] p;
        logic [7:0] gx;
        logic [1:0] k;
        logic [5:0] word;
        logic [2:0] point;
        position = 3'(phase) + 3'(c);
        p = p_first + 8'(position >= 3'd3);
        gx = alone ? p : 8'(p * ENGINES + e);
        order = (alone ? 3'd0 : 3'(e)) + ((position >= 3'd3) ? position - 3'd3 : position);
        k = (order >= 3'd3) ? 2'(order - 3'd3) : order[1:0];
        {word, point} = split7({1'b0, gx[7:1]});
        context_valid_q[e][c] <= p < points;
        context_macro_q[e][c] <= 3'b001 << k;
        context_point_q[e][c] <= 7'b0000001 << point;
        context_low_q[e][c] <= word == word_low;
        context_high_q[e][c] <= word == word_high;
      end
    end
  end

  // READS
  // Both words of every subframe are read in turn; data come the cycle after a grant.
  typedef enum logic [1:0] {
    WAIT,
    LOW,
    HIGH,
    DONE
  } state_t;

  state_t     state_q;
  logic [2:0] pending_q;
  logic [2:0] arrive_q;
  logic       arrive_high_q;
  logic [7:0] read_addr_q;
  logic       fetch;

  assign fetch = start_valid & start_read;

  // A change between pair and solo order moves the candidate without a batch.
  if (ENGINES > 1) begin : g_solo
    logic solo_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        solo_q <= 1'b0;
      end else begin
        solo_q <= solo;
      end
    end

    assign restart = batch_go | (solo != solo_q);
  end else begin : g_pair
    assign restart = batch_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT;
      pending_q <= '0;
      arrive_q <= '0;
      arrive_high_q <= 1'b0;
    end else begin
      arrive_q <= pending_q & read_grant;
      arrive_high_q <= state_q == HIGH;
      if (restart) begin
        state_q <= WAIT;
        pending_q <= '0;
      end else begin
        case (state_q)
          WAIT: begin
            if (start_valid && !start_read) begin
              state_q <= DONE;
            end else if (fetch) begin
              state_q <= LOW;
              pending_q <= 3'b111;
            end
          end
          LOW: begin
            pending_q <= pending_q & ~read_grant;
            if ((pending_q & ~read_grant) == 3'd0) begin
              if (word_high_q != word_low_q) begin
                state_q <= HIGH;
                pending_q <= 3'b111;
              end else begin
                state_q <= DONE;
              end
            end
          end
          HIGH: begin
            pending_q <= pending_q & ~read_grant;
            if ((pending_q & ~read_grant) == 3'd0) begin
              state_q <= DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The address is set when a word's reads begin, so it leaves a flop.
  always_ff @(posedge clk) begin
    if (state_q == WAIT) begin
      read_addr_q <= start_base + 8'(word_low_q);
    end else if (state_q == LOW && (pending_q & ~read_grant) == 3'd0) begin
      read_addr_q <= start_base + 8'(word_high_q);
    end
  end

  // The last word arrives one cycle after its grant, so ready waits for it.
  assign start_ready = (state_q == DONE) & (arrive_q == 3'd0);

  for (genvar k = 0; k < 3; k++) begin : g_read
    assign read_req[k] = pending_q[k];
    assign read_addr[k] = read_addr_q;
  end

  // FLOWS
  // A context takes its point from the word that holds cx, twice the coarse flow.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar c = 0; c < 4; c++) begin : g_context
      logic        flow_clock;
      logic        load;
      logic        clear;
      logic [125:0] word_bits;
      logic [17:0] bits;
      flow_t       flow_q;

      always_comb begin
        word_bits = '0;
        for (int k = 0; k < 3; k++) begin
          word_bits = word_bits | (context_macro_q[e][c][k] ? gf_rdata[k][125:0] : 126'd0);
        end
        bits = '0;
        for (int p = 0; p < 7; p++) begin
          bits = bits | (context_point_q[e][c][p] ? word_bits[18 * p +: 18] : 18'd0);
        end
      end

      assign load = |(arrive_q & context_macro_q[e][c]) & context_valid_q[e][c]
                  & (arrive_high_q ? context_high_q[e][c] : context_low_q[e][c]);
      assign clear = (state_q == WAIT) & start_valid & ~start_read;

      kmc_clock_gate u_flow_gate (
        .clk         (clk),
        .enable      (load | clear),
        .test_enable (scan_en),
        .gated_clock (flow_clock)
      );

      always_ff @(posedge flow_clock) begin
        flow_q.u <= clear ? 10'sd0 : {bits[8:0], 1'b0};
        flow_q.v <= clear ? 7'sd0 : {bits[15:10], 1'b0};
      end

      assign start_flow[e][c] = flow_q;
    end
  end

endmodule
