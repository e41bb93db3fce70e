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

  // One quotient bit a cycle, from bit 12 down. Bit 13 is set only for
  // m = 2048, whose reciprocal 8192 is taken whole. The remainder is kept
  // divided by 2^b, where it stays below 2m, so one 13-bit subtraction
  // serves every step and no shifted divisor is formed.
  logic        busy_q;
  logic [3:0]  bit_q;
  logic [12:0] remainder_q;
  logic [11:0] mantissa_q;
  logic        exact_q;
  logic [12:0] quotient_q;
  logic [13:0] difference;
  logic        fits;

  assign busy = busy_q;
  assign difference = {1'b0, remainder_q} - {2'b00, mantissa_q};
  assign fits = ~difference[13];
  assign recip = exact_q ? 14'd8192 : {1'b0, quotient_q};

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
      bit_q <= 4'd12;
      remainder_q <= 13'd4096;
      mantissa_q <= mantissa;
      exact_q <= mantissa == 12'd2048;
      quotient_q <= '0;
    end else begin
      bit_q <= bit_q - 4'd1;
      remainder_q <= fits ? {difference[11:0], 1'b0} : {remainder_q[11:0], 1'b0};
      quotient_q <= {quotient_q[11:0], fits};
    end
  end

endmodule
