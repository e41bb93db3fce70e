// Demodulator that reads warped pixels in raster order and turns them into phase, amplitude and motion flags.
module kmc_demod
  import kmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // FRAMES
  input  frame_t [3:0]        frame_table,
  input  row_t                frames_started,

  // WARPED-TAP RING
  input  row_t                write_row,
  input  logic [6:0]          write_words,
  output row_t                read_row,
  output logic [6:0]          read_words,

  // READS
  output logic                read_req,
  output logic                read_flag,
  output logic                read_macro,
  output logic [7:0]          read_addr,
  input  logic                read_grant,
  input  logic [2:0][255:0]   wtap_rdata,

  // OUTPUT STAGE
  input  logic                advance,       // every pipeline stage moves
  input  logic                issue_ok,      // a pixel read now will find room
  output logic                beat_valid,
  output logic [63:0]         beat_data,
  output logic                beat_sof,
  output logic                beat_last,
  output logic                busy
);

  // FRAME AND POSITION
  logic       start;
  logic       running_q;
  row_t       frame_q;
  logic [6:0] words_q;       // W/8
  logic [8:0] height_q;
  logic [8:0] y_q;
  row_t       row_q;         // running row
  logic [6:0] word_q;
  logic [2:0] lane_q;
  logic       flagged_q;     // flag word of this word has been read

  logic       taken;
  logic       word_end;
  logic       row_end;
  logic       frame_end;

  // A frame starts two cycles after the one before it ends at the earliest,
  // so that pending_q has seen the new frame_q.
  logic finished_q;            // frame_end one cycle ago
  logic pending_q;             // a started frame waits

  assign start = ~running_q & ~finished_q & pending_q;

  // WRITE PROGRESS
  // The buffer's progress is registered, and written_q is formed from it and
  // the position of the cycle before. Reads therefore pause for one cycle
  // after word_q moves, and a frame or row end is seen in last_word_q and
  // last_row_q, which settle long before the next one.
  row_t       write_row_q;
  logic [6:0] write_words_q;
  logic       written_q;
  logic       moved_q;           // word_q changed at the last edge
  logic       last_word_q;
  logic       last_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_q <= '0;
      write_words_q <= '0;
      written_q <= 1'b0;
      moved_q <= 1'b0;
    end else begin
      write_row_q <= write_row;
      write_words_q <= write_words;
      written_q <= ($signed(row_q - write_row_q) < 16'sd0)
                 | ((row_q == write_row_q) & (word_q < write_words_q));
      moved_q <= word_end;
    end
  end

  always_ff @(posedge clk) begin
    last_word_q <= word_q == words_q - 7'd1;
    last_row_q <= y_q == height_q - 9'd1;
  end

  // Pixel reads are at least two cycles apart, one CORDIC beat per frequency.
  logic spaced;

  assign read_req = running_q & written_q & ~moved_q & (~flagged_q | (issue_ok & spaced));
  assign read_flag = ~flagged_q;
  assign read_macro = row_q[0];
  assign read_addr = ~flagged_q ? 8'd160 + {1'b0, word_q}
                   : (row_q[0] ? 8'd80 : 8'd0) + {1'b0, word_q};
  assign taken = read_req & read_grant;
  assign word_end = taken & flagged_q & (lane_q == 3'd7);
  assign row_end = word_end & last_word_q;
  assign frame_end = row_end & last_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finished_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      running_q <= start | (running_q & ~frame_end);
      finished_q <= frame_end;
      pending_q <= frames_started != frame_q;
    end
  end

  logic   config_clock;
  frame_t entry;

  assign entry = frame_table[frame_q[1:0]];

  kmc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    words_q <= entry.width[9:3];
    height_q <= entry.height;
  end

  logic position_clock;

  kmc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (taken | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n) begin
      frame_q <= '0;
      y_q <= '0;
      row_q <= '0;
      word_q <= '0;
      lane_q <= '0;
      flagged_q <= 1'b0;
    end else if (start) begin
      y_q <= '0;
    end else if (~flagged_q) begin
      flagged_q <= 1'b1;
    end else begin
      lane_q <= lane_q + 3'd1;
      flagged_q <= lane_q != 3'd7;
      word_q <= row_end ? 7'd0 : word_end ? word_q + 7'd1 : word_q;
      y_q <= row_end ? y_q + 9'd1 : y_q;
      row_q <= row_end ? row_q + 16'd1 : row_q;
      frame_q <= frame_end ? frame_q + 16'd1 : frame_q;
    end
  end

  assign read_row = row_q;
  assign read_words = word_q;

  // READS IN FLIGHT
  // A read reaches the macro one cycle after its grant and its data one
  // cycle later, and these two stages never wait.
  logic       sent_valid_q;
  logic       sent_flag_q;
  logic       sent_macro_q;
  logic [2:0] sent_lane_q;
  logic       sent_sof_q;
  logic       sent_last_q;
  logic       back_valid_q;
  logic       back_flag_q;
  logic       back_macro_q;
  logic [2:0] back_lane_q;
  logic       back_sof_q;
  logic       back_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid_q <= 1'b0;
      back_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= taken;
      back_valid_q <= sent_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sent_flag_q <= ~flagged_q;
    sent_macro_q <= row_q[0];
    sent_lane_q <= lane_q;
    sent_sof_q <= (y_q == 9'd0) & (word_q == 7'd0) & (lane_q == 3'd0);
    sent_last_q <= frame_end;
    back_flag_q <= sent_flag_q;
    back_macro_q <= sent_macro_q;
    back_lane_q <= sent_lane_q;
    back_sof_q <= sent_sof_q;
    back_last_q <= sent_last_q;
  end

  // FLAGS OF THE WORD
  logic        flag_clock;
  logic [15:0] flags_q;

  kmc_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (back_valid_q & back_flag_q),
    .test_enable (scan_en),
    .gated_clock (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    flags_q <= back_macro_q ? wtap_rdata[1][15:0] : wtap_rdata[0][15:0];
  end

  assign spaced = ~(sent_valid_q & ~sent_flag_q);

  // CAPTURE
  // The ring holds A - B of each subframe in the low 13 bits of its 24-bit
  // field, so the capture register takes I and Q straight from the macro
  // output through the lane select. It then feeds the CORDIC with f1 and f2
  // on two advancing cycles. The read rules guarantee that a read finds this
  // register free.
  logic [767:0]     tap_word;
  logic [95:0]      pixel;

  assign tap_word = wtap_rdata;

  always_comb begin
    pixel = '0;
    for (int lane = 0; lane < 8; lane++) begin
      pixel = pixel | ({96{back_lane_q == 3'(lane)}} & tap_word[96 * lane +: 96]);
    end
  end

  logic             arrive;
  logic             capture_clock;
  logic             capture_valid_q;
  logic             second_q;          // f2 goes next
  logic [1:0][12:0] capture_i_q;
  logic [1:0][12:0] capture_q_q;
  logic [1:0]       capture_flags_q;
  logic             capture_sof_q;
  logic             capture_last_q;

  assign arrive = back_valid_q & ~back_flag_q;

  logic order_clock;

  kmc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      capture_valid_q <= arrive | (capture_valid_q & ~second_q);
      second_q <= capture_valid_q & ~second_q;
    end
  end

  kmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_i_q[0] <= pixel[12:0];
    capture_q_q[0] <= pixel[36:24];
    capture_i_q[1] <= pixel[60:48];
    capture_q_q[1] <= pixel[84:72];
    capture_flags_q <= flags_q[2 * back_lane_q +: 2];
    capture_sof_q <= back_sof_q;
    capture_last_q <= back_last_q;
  end

  // CORDIC
  logic        cordic_valid;
  logic [15:0] phase;
  logic [14:0] amplitude;
  logic [3:0]  tag;                     // {f2, flag, sof, last}
  logic        cordic_busy;

  kmc_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (capture_valid_q),
    .in_i          (capture_i_q[second_q]),
    .in_q          (capture_q_q[second_q]),
    .in_tag        ({second_q, capture_flags_q[second_q], capture_sof_q, capture_last_q}),
    .out_valid     (cordic_valid),
    .out_phase     (phase),
    .out_amplitude (amplitude),
    .out_tag       (tag),
    .busy          (cordic_busy)
  );

  // OUTPUT WORD
  // The f1 half waits one cycle for its f2 half, which follows it directly.
  logic        first_clock;
  logic [31:0] first_half_q;

  kmc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advance & cordic_valid & ~tag[3]),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_half_q <= {tag[2], amplitude, phase};
  end

  assign beat_valid = cordic_valid & tag[3];
  assign beat_data = {tag[2], amplitude, phase, first_half_q};
  assign beat_sof = tag[1];
  assign beat_last = tag[0];
  assign busy = sent_valid_q | back_valid_q | capture_valid_q | cordic_busy;

  // An access of the macros between a read and its capture would change
  // their output.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(arrive & (~advance | (capture_valid_q & ~second_q))))
    else $error("warped-tap read lost: capture register not free");

endmodule
