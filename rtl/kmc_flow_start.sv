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

  // CONTEXTS OF THE CANDIDATE
  // cx = gx div 2 covers at most two neighbours, so every subframe needs one
  // or two words of the coarse row.
  logic [ENGINES-1:0][3:0]      context_valid;
  logic [ENGINES-1:0][3:0][1:0] context_k;
  logic [ENGINES-1:0][3:0][6:0] context_cx;
  logic [6:0]                   cx_low;
  logic [5:0]                   word_low;
  logic [5:0]                   word_high;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < 4; c++) begin
        logic [2:0] position;
        logic [2:0] order;
        logic [7:0] p;
        logic [7:0] gx;
        position = 3'(phase) + 3'(c);
        p = p_first + 8'(position >= 3'd3);
        gx = 8'(p * ENGINES + e);
        order = 3'(e) + ((position >= 3'd3) ? position - 3'd3 : position);
        context_valid[e][c] = p < points;
        context_k[e][c] = (order >= 3'd3) ? 2'(order - 3'd3) : order[1:0];
        context_cx[e][c] = gx[7:1];
      end
    end
  end

  assign cx_low = 7'((p_first * ENGINES) >> 1);
  assign word_low = div7({1'b0, cx_low});
  assign word_high = div7({1'b0, cx_low} + 8'd1);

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
  logic       fetch;

  assign fetch = start_valid & start_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT;
      pending_q <= '0;
      arrive_q <= '0;
      arrive_high_q <= 1'b0;
    end else begin
      arrive_q <= pending_q & read_grant;
      arrive_high_q <= state_q == HIGH;
      if (batch_go) begin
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
              if (word_high != word_low) begin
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

  // The last word arrives one cycle after its grant, so ready waits for it.
  assign start_ready = (state_q == DONE) & (arrive_q == 3'd0);

  for (genvar k = 0; k < 3; k++) begin : g_read
    assign read_req[k] = pending_q[k];
    assign read_addr[k] = start_base + 8'((state_q == HIGH) ? word_high : word_low);
  end

  // FLOWS
  // A context takes its point from the word that holds cx, twice the coarse flow.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar c = 0; c < 4; c++) begin : g_context
      logic       flow_clock;
      logic [5:0] word;
      logic [2:0] point;
      logic       load;
      logic       clear;
      logic [17:0] bits;
      flow_t      flow_q;

      assign word = div7({1'b0, context_cx[e][c]});
      assign point = 3'(context_cx[e][c] - 7'(word) * 7'd7);
      assign bits = gf_rdata[context_k[e][c]][18 * point +: 18];
      assign load = arrive_q[context_k[e][c]] & context_valid[e][c]
                  & (word == (arrive_high_q ? word_high : word_low));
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
