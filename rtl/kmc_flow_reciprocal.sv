// Sequential reciprocal r = floor(2^24 / m) for a normalized determinant m.
module kmc_flow_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [11:0] mantissa,    // 2048..4095
  output logic        busy,
  output logic        done,        // one cycle, recip valid while idle
  output logic [13:0] recip
);

  // One quotient bit a cycle, from bit 13 down.
  logic        busy_q;
  logic [3:0]  bit_q;
  logic [24:0] remainder_q;
  logic [11:0] mantissa_q;
  logic [24:0] trial;
  logic        fits;

  assign trial = {13'd0, mantissa_q} << bit_q;
  assign busy = busy_q;
  assign fits = remainder_q >= trial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & (bit_q != 4'd0));
      done <= busy_q & (bit_q == 4'd0);
    end
  end

  logic divide_clock;

  kmc_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start | busy_q),
    .test_enable (scan_en),
    .gated_clock (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (start) begin
      bit_q <= 4'd13;
      remainder_q <= 25'd1 << 24;
      mantissa_q <= mantissa;
      recip <= '0;
    end else begin
      bit_q <= bit_q - 4'd1;
      remainder_q <= fits ? remainder_q - trial : remainder_q;
      recip[bit_q] <= fits;
    end
  end

endmodule
