// Band read stream of the tap warper that keeps the last two words it read.
module kmc_warp_stream (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PIXEL IN THE HIT STAGE
  input  logic                flush,         // new output row, drop every word
  input  logic                need,
  input  logic [2:0]          need_row,      // row against the output row
  input  logic [5:0]          need_word,
  input  logic [3:0]          need_lane,     // left pixel in need_word
  input  logic                need_pair,     // right pixel in need_word + 1
  input  logic [1:0]          need_slot,     // (running row div 3) mod 4
  input  logic [1:0]          need_source,   // macro of the group, running row mod 3
  input  logic [5:0]          last_word,
  input  logic [6:0]          ready_words,   // words of the row written so far
  output logic                hit,
  output logic [23:0]         pixel_left,
  output logic [23:0]         pixel_right,

  // MACRO PORT
  output logic                req,
  output logic                req_next,      // req at the next edge
  output logic [1:0]          req_source,
  output logic [7:0]          req_addr,
  input  logic                grant,
  input  logic [2:0][239:0]   rdata
);

  // ENTRIES
  logic [1:0]          valid_q;
  logic [1:0][8:0]     tag_q;
  logic [1:0][8:0]     tag_before_q;   // tag with the word less one
  logic [1:0][239:0]   data_q;

  // An entry holds the right pixel's word when its word less one is the
  // left pixel's, so no increment sits before the compare.
  logic [8:0] tag_first;
  logic [1:0] match_first;
  logic [1:0] match_second;

  assign tag_first = {need_row, need_word};

  for (genvar entry = 0; entry < 2; entry++) begin : g_match
    assign match_first[entry] = valid_q[entry] & (tag_q[entry] == tag_first);
    assign match_second[entry] = valid_q[entry] & (tag_before_q[entry] == tag_first);
  end

  assign hit = ~need | ((|match_first) & (~need_pair | (|match_second)));

  // PIXEL PAIR
  // Both pixels come straight from the entries through one-hot AND-OR
  // selects, so no whole word is muxed.
  logic [9:0] lane_hot;

  always_comb begin
    lane_hot = '0;
    lane_hot[need_lane] = 1'b1;
  end

  always_comb begin
    pixel_left = '0;
    pixel_right = '0;
    for (int entry = 0; entry < 2; entry++) begin
      for (int lane = 0; lane < 10; lane++) begin
        pixel_left = pixel_left
                   | ({24{match_first[entry] & lane_hot[lane]}} & data_q[entry][24 * lane +: 24]);
        if (lane == 0) begin
          pixel_right = pixel_right
                      | ({24{match_second[entry] & lane_hot[9]}} & data_q[entry][23:0]);
        end else begin
          pixel_right = pixel_right
                      | ({24{match_first[entry] & lane_hot[lane - 1]}} & data_q[entry][24 * lane +: 24]);
        end
      end
    end
  end

  // NEXT READ
  // A word in flight counts as present, and its entry is never the victim,
  // so two reads in a row cannot land on one entry.
  logic       request_q;
  logic       flight_q;
  logic [8:0] flight_tag_q;
  logic [8:0] flight_before_q;
  logic       flight_entry_q;

  logic       present_first;
  logic       present_second;
  logic       want;
  logic [5:0] want_word;
  logic       keep_zero;
  logic       victim;

  assign present_first = (|match_first) | (flight_q & (flight_tag_q == tag_first));
  assign present_second = (|match_second) | (flight_q & (flight_before_q == tag_first));
  assign want_word = present_first ? need_word + 6'd1 : need_word;
  assign want = need
              & (~present_first | (~present_second & (need_pair | (need_word != last_word))))
              & ({1'b0, want_word} < ready_words);

  assign keep_zero = match_first[0]
                   | (need_pair & match_second[0])
                   | (flight_q & ~flight_entry_q);
  assign victim = keep_zero;

  // REQUEST
  // The request register reloads every cycle, and stays low for one cycle
  // after a grant so that the read in flight is seen before the next choice.
  logic [8:0] request_tag_q;
  logic       request_entry_q;
  logic [1:0] flight_source_q;
  logic       taken;

  assign taken = request_q & grant & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      flight_q <= 1'b0;
    end else begin
      request_q <= req_next;
      flight_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    request_tag_q <= {need_row, want_word};
    request_entry_q <= victim;
    req_source <= need_source;
    req_addr <= {need_slot, want_word};
    flight_tag_q <= request_tag_q;
    flight_before_q <= {request_tag_q[8:6], request_tag_q[5:0] - 6'd1};
    flight_entry_q <= request_entry_q;
    flight_source_q <= req_source;
  end

  assign req = request_q;
  assign req_next = want & ~flush & ~(request_q & grant);

  // CAPTURE
  logic [239:0] capture;

  assign capture = ({240{flight_source_q == 2'd0}} & rdata[0])
                 | ({240{flight_source_q == 2'd1}} & rdata[1])
                 | ({240{flight_source_q == 2'd2}} & rdata[2]);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic load;
    logic entry_clock;

    assign load = flight_q & (flight_entry_q == 1'(entry));

    kmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [8:0]   tag_entry_q;
    logic [8:0]   before_entry_q;
    logic [239:0] data_entry_q;

    always_ff @(posedge entry_clock) begin
      tag_entry_q <= flight_tag_q;
      before_entry_q <= flight_before_q;
      data_entry_q <= capture;
    end

    assign tag_q[entry] = tag_entry_q;
    assign tag_before_q[entry] = before_entry_q;
    assign data_q[entry] = data_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
      end else begin
        valid_q[entry] <= ~flush & (valid_q[entry] | load);
      end
    end
  end

endmodule
