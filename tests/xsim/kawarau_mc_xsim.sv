`timescale 1ns/1ps

module kawarau_mc_xsim;

  localparam int MAX_WORDS = 8192;
  localparam int OUTPUTS = 7;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [95:0] in_data;
  logic        in_config;
  logic        in_sof;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_sof;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic [4:0]  mbist_fail_id;

  kawarau_mc dut (.*);

  always #0.5 clk = ~clk;

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_sof", "mbist_done", "mbist_fail",
                             "mbist_fail_id", "scan_out"};
  int    unknown_cycles [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    checked_cycles;
  logic  checking;
  logic  in_fire;
  logic  out_fire;

  function automatic logic [OUTPUTS-1:0] unknown_now();
    return {^scan_out === 1'bx, ^mbist_fail_id === 1'bx, ^mbist_fail === 1'bx,
            ^mbist_done === 1'bx, ^out_sof === 1'bx, ^out_valid === 1'bx, ^in_ready === 1'bx};
  endfunction

  // Sampled a quarter cycle before each rising edge, once every input has settled.
  always @(posedge clk) begin
    #0.75;
    in_fire = in_valid === 1'b1 && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready === 1'b1;
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_now();
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = checked_cycles;
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // STIMULUS
  logic [97:0] beats [MAX_WORDS];
  int          beat_count;
  int          beat_index;
  int          idle_cycles;
  int          traffic_cycles;
  int          tail_cycles;
  int          accepted;
  int          delivered;
  logic [15:0] lfsr;
  string       case_file;

  // Inputs change at the falling edge. Data inputs stay X whenever their valid is low.
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = 'x;
    in_config = 1'bx;
    in_sof = 1'bx;
    scan_in = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    mbist_start = 1'b0;
  endtask

  task automatic step_lfsr();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  endtask

  initial begin
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = 'x;
    in_config = 1'bx;
    in_sof = 1'bx;
    out_ready = 1'bx;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    scan_in = 'x;
    mbist_start = 1'bx;
    checking = 1'b0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    checked_cycles = 0;
    lfsr = 16'hace1;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end

    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 64;
    if (!$value$plusargs("traffic=%d", traffic_cycles)) traffic_cycles = 12000;
    if (!$value$plusargs("tail=%d", tail_cycles)) tail_cycles = 64;
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("XSIM FAIL: no +case= input file");
      $finish(0);
    end
    beats[0] = '1;
    $readmemh(case_file, beats);
    if (beats[0] >= 98'(MAX_WORDS)) begin
      $display("XSIM FAIL: cannot read %s", case_file);
      $finish(0);
    end
    beat_count = int'(beats[0]);

    // Free-running clock with everything unknown, then one cycle of reset (the minimum).
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    out_ready = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // IDLE
    repeat (idle_cycles) @(negedge clk);

    // TRAFFIC
    beat_index = 0;
    accepted = 0;
    delivered = 0;
    for (int cycle = 0; cycle < traffic_cycles; cycle++) begin
      if (in_fire) begin
        beat_index++;
        accepted++;
      end
      if (out_fire) begin
        delivered++;
      end
      step_lfsr();
      if (!in_valid || in_fire) begin
        if (beat_index < beat_count && (lfsr[0] | lfsr[5])) begin
          in_valid = 1'b1;
          {in_config, in_sof, in_data} = beats[beat_index + 1];
        end else begin
          idle_inputs();
        end
      end
      out_ready = lfsr[3] | lfsr[7];
      @(negedge clk);
    end
    idle_inputs();
    out_ready = 1'b1;
    repeat (tail_cycles) @(negedge clk);
    checking = 1'b0;

    report();
    $finish(0);
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    $display("%0d cycles checked, %0d input beats accepted, %0d output beats taken", checked_cycles,
             accepted, delivered);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("FAIL %s unknown in %0d cycles, first in cycle %0d after reset", names[index],
                 unknown_cycles[index], first_unknown[index]);
      end else begin
        $display("PASS %s", names[index]);
      end
    end
    // A stalled block would keep out_valid low and known, so the run must also deliver output.
    if (checked_cycles == 0 || delivered == 0) begin
      failed++;
      $display("FAIL traffic: %0d cycles checked, no output beat taken", checked_cycles);
    end else begin
      $display("PASS traffic");
    end
    $display("%0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    if (failed != 0) begin
      $display("XSIM FAIL");
    end else begin
      $display("XSIM PASS");
    end
  endtask

endmodule
