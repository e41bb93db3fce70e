// Unit testbench of kmc_cordic against vectors from the reference arithmetic, with random stalls.
`timescale 1ns/1ps
module kmc_cordic_tb;

  localparam int MAX_VECTORS = 8192;

  string vectors;
  int    advance_rate;
  int    seed;

  logic [119:0] table_lines [0:MAX_VECTORS];
  int           count;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // DUT
  logic        advance;
  logic        in_valid;
  logic [12:0] in_i;
  logic [12:0] in_q;
  logic [3:0]  in_tag;
  logic        out_valid;
  logic [15:0] out_phase;
  logic [14:0] out_amplitude;
  logic [3:0]  out_tag;
  logic        busy;

  kmc_cordic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_phase     (out_phase),
    .out_amplitude (out_amplitude),
    .out_tag       (out_tag),
    .busy          (busy)
  );

  // STIMULUS
  // Inputs change only in always blocks on clk, as in the cluster bench.
  int sent;
  int received;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle >= 3;
    if (rst_n && advance && in_valid) begin
      sent <= sent + 1;
    end
    advance <= ($urandom % 100) < advance_rate;
  end

  // Each vector line holds two I/Q pairs, sent as two beats.
  always_comb begin
    logic [55:0] stimulus;
    stimulus = table_lines[1 + sent / 2][119:64];
    in_valid = rst_n && (sent < 2 * count) && (sent % 5 != 3 || cycle % 2 == 0);
    in_i = (sent % 2 == 0) ? stimulus[12:0] : stimulus[38:26];
    in_q = (sent % 2 == 0) ? stimulus[25:13] : stimulus[51:39];
    in_tag = 4'(sent);
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      logic [63:0] line;
      logic [31:0] want;
      line = table_lines[1 + received / 2][63:0];
      want = (received % 2 == 0) ? line[31:0] : line[63:32];
      received <= received + 1;
      if (out_phase != want[15:0] || out_amplitude != want[30:16] || out_tag != 4'(received)) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("ERROR beat %0d: got %0d/%0d tag %0d, expected %0d/%0d",
                   received, out_phase, out_amplitude, out_tag, want[15:0], want[30:16]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("UNIT FAIL: no +vectors");
      $finish;
    end
    if (!$value$plusargs("advance=%d", advance_rate)) advance_rate = 70;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vectors, "/cordic.hex"}, table_lines);
    count = int'(table_lines[0]);
    sent = 0;
    received = 0;
    errors = 0;
    advance = 1'b0;

    while (received < 2 * count && cycle < 40 * count + 1000) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    $display("%0d I/Q pairs, %0d results, %0d cycles", 2 * count, received, cycle);
    if (received == 2 * count && errors == 0 && !busy) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d mismatches, %0d of %0d results, busy %b", errors, received, 2 * count, busy);
    end
    $finish;
  end

endmodule
