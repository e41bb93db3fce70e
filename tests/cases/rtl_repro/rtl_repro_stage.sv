// Stage of the rtl check's small case whose registers drive its output ports.
module rtl_repro_stage (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] value,
  input  logic [3:0] split,
  output logic [3:0] first_q,
  output logic [3:0] second_q,
  output logic [3:0] tag_q,
  output logic [3:0] before_q,
  output logic [7:0] request_q
);

  // EQUAL REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      first_q <= value;
      second_q <= value;
    end
  end

  // EQUAL REGISTERS BEHIND A CLOCK GATE
  logic entry_clock;

  kmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    tag_q <= second_q;
    before_q <= second_q;
  end

  // REGISTER AFTER A TABLE IN THE PARENT
  always_ff @(posedge clk) begin
    request_q <= {split, value};
  end

endmodule
