// Small case for sign-off's rtl check with registers whose next state is a constant.
module rtl_const (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       request_valid,
  input  logic       top,
  input  logic       lanes_done,
  input  logic [2:0] lanes_row,
  input  logic [7:0] lanes,
  input  logic       advance,
  input  logic [3:0] first,
  output logic [7:0] high_row_out,
  output logic [7:0] low_row_out,
  output logic [3:0] retire_out
);

  // PLAN
  // Bit 1 of the high row's distinct row is always 1, and of the low row's always 0. No plan
  // is loaded in reset, as in the engine, so the plan has no value that a reset gives it.
  logic            plan_clock;
  logic [1:0][2:0] row_distinct_q;

  kmc_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (request_valid & rst_n),
    .test_enable (scan_en),
    .gated_clock (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    row_distinct_q[0] <= top ? 3'd3 : 3'd6;
    row_distinct_q[1] <= top ? 3'd1 : 3'd4;
  end

  // STAGING
  logic [1:0][7:0] staging_q;

  for (genvar r = 0; r < 2; r++) begin : g_staging
    logic       row_clock;
    logic [7:0] row_q;

    kmc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (lanes_done & (lanes_row == row_distinct_q[r])),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_q <= lanes;
    end

    assign staging_q[r] = row_q;
  end

  assign high_row_out = staging_q[0];
  assign low_row_out = staging_q[1];

  // RETIRE
  logic [3:0] retire_q;

  rtl_const_retire u_retire (
    .clk      (clk),
    .rst_n    (rst_n),
    .advance  (advance),
    .first    (first),
    .retire_q (retire_q)
  );

  assign retire_out = retire_q ^ first;

endmodule
