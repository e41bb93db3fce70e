// Retire timer of the rtl check's small case, whose early count ends in a constant bit.
module rtl_const_retire (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  input  logic [3:0] first,
  output logic [3:0] retire_q
);

  // Bit 0 of 79 - 6 * phase is always 1.
  logic [1:0] phase_q;
  logic       retire_valid_q;
  logic [6:0] retire_timer_q;
  logic [6:0] retire_early_q;
  logic [3:0] retire_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      retire_valid_q <= 1'b0;
      retire_q <= '0;
    end else begin
      if (retire_valid_q) begin
        retire_timer_q <= retire_timer_q + 7'd1;
        if (retire_timer_q == retire_early_q) begin
          retire_q <= retire_first_q;
        end
        if (retire_timer_q == 7'd85) begin
          retire_valid_q <= 1'b0;
        end
      end
      if (advance) begin
        phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
        retire_valid_q <= 1'b1;
        retire_timer_q <= 7'd0;
        retire_early_q <= 7'd79 - 7'({phase_q, 2'b00}) - 7'({phase_q, 1'b0});
        retire_first_q <= first;
      end
    end
  end

endmodule
