// Template, gradients and solve parameters of one grid point, as a five-row ring.
module kmc_flow_point_buffer (
  input  logic                        clk,
  input  logic                        scan_en,

  // FILL
  input  logic                        row_write,      // shifts a new row in at the bottom
  input  kmc_flow_pkg::window_row_t   row_in,
  input  logic                        params_write,
  input  kmc_flow_pkg::point_params_t params_in,

  // USE
  input  logic                        rotate,         // row 0 was used, the ring turns by one
  output kmc_flow_pkg::window_row_t   row_out,
  output kmc_flow_pkg::point_params_t params_out
);

  import kmc_flow_pkg::*;

  // The rows are a packed array. As an unpacked array, the elaborated
  // netlist writes them through enables that Icarus never evaluates.
  window_row_t [4:0] rows_q;
  logic        row_clock;
  logic        params_clock;

  kmc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_write | rotate),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int row = 0; row < 4; row++) begin
      rows_q[row] <= rows_q[row + 1];
    end
    rows_q[4] <= row_write ? row_in : rows_q[0];
  end

  kmc_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (params_write),
    .test_enable (scan_en),
    .gated_clock (params_clock)
  );

  always_ff @(posedge params_clock) begin
    params_out <= params_in;
  end

  assign row_out = rows_q[0];

endmodule
