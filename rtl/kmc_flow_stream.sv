// Band read stream of an engine with its capture register and lanes.
module kmc_flow_stream (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ACCESS IN THIS CYCLE
  input  logic                    access_valid,
  input  logic [1:0]              access_group,
  input  logic                    access_reference,
  input  logic [2:0]              access_row,       // rowslot of a source row, distinct row of a reference row
  input  logic                    access_word,      // second word of the row
  input  logic                    access_last,      // last word of the row

  // MACROS OF THIS STREAM POSITION, ONE PER GROUP
  input  logic [3:0][255:0]       macro_rdata,

  // LANE SELECTS
  input  logic [5:0]              lane_word,
  input  logic [5:0][3:0]         lane_pixel,
  input  logic [6:0]              reference_word,
  input  logic [6:0][3:0]         reference_pixel,

  // LANES
  output logic [1:0][5:0][12:0]   lanes,            // rowslot, lane: A + B
  output logic [6:0][12:0]        reference_lanes,
  output logic                    reference_done,   // reference_lanes hold a whole row
  output logic [2:0]              reference_row
);

  // ACCESS PIPELINE
  logic       read_valid_q;
  logic       capture_valid_q;
  logic       done_q;
  logic [1:0] read_group_q;
  logic       read_reference_q;
  logic       capture_reference_q;
  logic [2:0] read_row_q;
  logic [2:0] capture_row_q;
  logic       read_word_q;
  logic       capture_word_q;
  logic       read_last_q;
  logic       capture_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      read_valid_q <= access_valid;
      capture_valid_q <= read_valid_q;
      done_q <= capture_valid_q & capture_reference_q & capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_group_q <= access_group;
    read_reference_q <= access_reference;
    read_row_q <= access_row;
    read_word_q <= access_word;
    read_last_q <= access_last;
    capture_reference_q <= read_reference_q;
    capture_row_q <= read_row_q;
    capture_word_q <= read_word_q;
    capture_last_q <= read_last_q;
    reference_row <= capture_row_q;
  end

  assign reference_done = done_q;

  // CAPTURE
  logic              capture_clock;
  logic [9:0][23:0]  capture_q;

  kmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_q <= macro_rdata[read_group_q][239:0];
  end

  // AMPLITUDE
  // A + B is formed once per captured pixel, ahead of the alignment, so the
  // lanes hold 13 bits instead of 24.
  logic [9:0][12:0] amplitude;

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      amplitude[p] = 13'(capture_q[p][11:0]) + 13'(capture_q[p][23:12]);
    end
  end

  // SOURCE LANES
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      logic lane_clock;

      kmc_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (capture_valid_q & ~capture_reference_q & (capture_row_q[0] == 1'(slot))
                      & (capture_word_q == lane_word[lane])),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
      );

      logic [12:0] lane_q;

      always_ff @(posedge lane_clock) begin
        lane_q <= amplitude[lane_pixel[lane]];
      end

      assign lanes[slot][lane] = lane_q;
    end
  end

  // REFERENCE LANES
  for (genvar lane = 0; lane < 7; lane++) begin : g_reference
    logic lane_clock;

    kmc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (capture_valid_q & capture_reference_q & (capture_word_q == reference_word[lane])),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    logic [12:0] lane_q;

    always_ff @(posedge lane_clock) begin
      lane_q <= amplitude[reference_pixel[lane]];
    end

    assign reference_lanes[lane] = lane_q;
  end

endmodule
