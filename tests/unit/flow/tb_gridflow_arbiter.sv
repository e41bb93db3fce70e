// Unit bench of the grid-flow arbiter under random requests from all four users of each macro.
// rtl: rtl/kmc_gridflow_arbiter.sv
module tb_gridflow_arbiter;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [2:0]        write_valid;
  logic [2:0][7:0]   write_addr;
  logic [2:0][127:0] write_data;
  logic [2:0]        level_req;
  logic [2:0][7:0]   level_addr;
  logic [2:0]        level_grant;
  logic [2:0]        batch_req;
  logic [2:0][7:0]   batch_addr;
  logic [2:0]        batch_grant;
  logic [2:0]        wrp_gf_req;
  logic [2:0][7:0]   wrp_gf_addr;
  logic [2:0]        wrp_gf_grant;
  logic [2:0]        gf_ce;
  logic [2:0]        gf_we;
  logic [2:0][7:0]   gf_addr;
  logic [2:0][127:0] gf_wdata;

  kmc_gridflow_arbiter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .level_req    (level_req),
    .level_addr   (level_addr),
    .level_grant  (level_grant),
    .batch_req    (batch_req),
    .batch_addr   (batch_addr),
    .batch_grant  (batch_grant),
    .wrp_gf_req   (wrp_gf_req),
    .wrp_gf_addr  (wrp_gf_addr),
    .wrp_gf_grant (wrp_gf_grant),
    .gf_ce        (gf_ce),
    .gf_we        (gf_we),
    .gf_addr      (gf_addr),
    .gf_wdata     (gf_wdata)
  );

  // STIMULUS
  // Each user requests in about half the cycles, so every combination of
  // users meets on a macro many times. The warper drops its request after
  // three waits, which keeps it inside the arbiter's own wait bound.
  logic [2:0][2:0] warper_wait;

  always @(negedge clk) begin
    for (int k = 0; k < 3; k++) begin
      write_valid[k] <= $urandom_range(0, 3) == 0;
      level_req[k] <= $urandom_range(0, 1);
      batch_req[k] <= $urandom_range(0, 1);
      wrp_gf_req[k] <= warper_wait[k] < 3 && $urandom_range(0, 1) == 1;
      write_addr[k] <= 8'($urandom);
      level_addr[k] <= 8'($urandom);
      batch_addr[k] <= 8'($urandom);
      wrp_gf_addr[k] <= 8'($urandom);
      write_data[k] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      warper_wait[k] <= (!rst_n || !wrp_gf_req[k] || wrp_gf_grant[k]) ? 3'd0 : warper_wait[k] + 3'd1;
    end
  end

  // CHECK
  // A write is always served. Otherwise the first start-flow read in the
  // order level, batch is granted, and then the warper, and exactly the
  // granted request's address reaches the macro.
  int errors = 0;
  int checked = 0;
  int met [3];       // cycles where a level and a batch read meet on macro k

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        logic [2:0] grants;
        logic [7:0] want_addr;
        logic       want_ce;
        grants = {wrp_gf_grant[k], batch_grant[k], level_grant[k]};
        want_ce = write_valid[k] | level_req[k] | batch_req[k] | wrp_gf_req[k];
        if (write_valid[k]) begin
          want_addr = write_addr[k];
        end else if (level_req[k]) begin
          want_addr = level_addr[k];
        end else if (batch_req[k]) begin
          want_addr = batch_addr[k];
        end else begin
          want_addr = wrp_gf_addr[k];
        end
        if (level_req[k] && batch_req[k] && !write_valid[k]) begin
          met[k]++;
        end
        if ($countones(grants) > 1) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR cycle %0d macro %0d: %0d reads granted at once (level %0d batch %0d warper %0d)",
                     checked, k, $countones(grants), level_grant[k], batch_grant[k], wrp_gf_grant[k]);
          end
        end
        if (write_valid[k] && grants != 3'd0) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR cycle %0d macro %0d: a read granted beside a write", checked, k);
          end
        end
        if (level_grant[k] != (level_req[k] & ~write_valid[k])
            || batch_grant[k] != (batch_req[k] & ~write_valid[k] & ~level_req[k])
            || wrp_gf_grant[k] != (wrp_gf_req[k] & ~write_valid[k] & ~level_req[k] & ~batch_req[k])) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR cycle %0d macro %0d: grants %b out of order for write %0d level %0d batch %0d warper %0d",
                     checked, k, grants, write_valid[k], level_req[k], batch_req[k], wrp_gf_req[k]);
          end
        end
        if (gf_ce[k] != want_ce || gf_we[k] != write_valid[k] || (want_ce && gf_addr[k] != want_addr)
            || (write_valid[k] && gf_wdata[k] != write_data[k])) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR cycle %0d macro %0d: macro pins ce %0d we %0d addr %0d, expected %0d %0d %0d",
                     checked, k, gf_ce[k], gf_we[k], gf_addr[k], want_ce, write_valid[k], want_addr);
          end
        end
      end
      checked++;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    met = '{0, 0, 0};
    warper_wait = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);

    $display("gridflow arbiter: %0d cycles, level and batch reads met %0d, %0d and %0d times", checked,
             met[0], met[1], met[2]);
    if (errors == 0 && met[0] > 0 && met[1] > 0 && met[2] > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
