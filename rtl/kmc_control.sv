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
  logic started_q;
  logic start_q;
  logic drained;

  // The raw request reaches the aligner as well, so in_ready is already low in
  // the cycle after the request when no frame is open.
  assign hold_after_frame = requested_q | mbist_start;
  assign drained = (frames_out == frames_started) & out_empty & aligner_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q <= 1'b0;
      started_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      requested_q <= requested_q | mbist_start;
      started_q <= started_q | (requested_q & drained);
      start_q <= requested_q & drained & ~started_q;
    end
  end

  assign test_start = start_q;
  assign output_hold = started_q;

endmodule
