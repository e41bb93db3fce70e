// Clock gate wrapper around the ASAP7 integrated clock gate.
module kmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
