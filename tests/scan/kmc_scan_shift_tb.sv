// Shift bench for the stitched netlist: a known pattern through every scan chain.
`timescale 1ps / 1ps

module kmc_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10_000;   // ps, the shift clock of 100 MHz

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                lengths [CHAINS];
  int                longest;
  int                cycles;
  logic [CHAINS-1:0] pattern [];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  int                failures;

  // DESIGN
  // Scan mode and enable stay high, and every functional input is held low.
  kawarau_mc u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (96'd0),
    .in_config     (1'b0),
    .in_sof        (1'b0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .out_sof       (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (),
    .mbist_fail    (),
    .mbist_fail_id ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // Every chain is filled and then flushed once more, so every stage is seen twice.
    cycles = 2 * longest + 64;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // A fixed head of 0011 checks both edges of each stage before the random bits.
    for (int cycle = 0; cycle < 8; cycle++) begin
      pattern[cycle] = (cycle % 4 < 2) ? '0 : '1;
    end
  end

  // SHIFT AND CHECK
  // scan_in changes on the falling edge. Before rising edge m, scan_out of a chain of
  // length L shows the bit that went in before edge m - L, inverted when L is odd,
  // because every stage captures SI and drives QN.
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          logic expected;
          expected = pattern[cycle - lengths[chain]][chain] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      scan_in = pattern[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  bits checked %5d  mismatches %5d  first at cycle %0d",
               chain, lengths[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || checked[chain] < lengths[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
