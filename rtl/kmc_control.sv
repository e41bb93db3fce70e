// Block control that drains the datapath before the memory test.
module kmc_control
  import kmc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MEMORY TEST REQUEST
  input  logic mbist_start,
  output logic hold_after_frame,
  output logic test_start,
  output logic output_hold,

  // DRAIN
  input  row_t frames_started,
  input  row_t frames_out,
  input  logic out_empty,
  input  logic aligner_idle
);

  logic requested_q;
  logic drained_q;
  logic started_q;
  logic start_q;

  // The raw request reaches the aligner as well, so in_ready is already low in
  // the cycle after the request when no frame is open.
  assign hold_after_frame = requested_q | mbist_start;

  // The drain is judged a cycle ahead of the start, and only once the request
  // is registered, because a beat taken with the request is seen only then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q <= 1'b0;
      drained_q <= 1'b0;
      started_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      requested_q <= requested_q | mbist_start;
      drained_q <= requested_q & (frames_out == frames_started) & out_empty & aligner_idle;
      started_q <= started_q | drained_q;
      start_q <= drained_q & ~started_q;
    end
  end

  assign test_start = start_q;
  assign output_hold = started_q;

endmodule
