// Unit bench of the level-row pair sequence of engine 0, with the reference unit answering more often than asked.
// rtl: rtl/kmc_flow_level.sv
module tb_flow_level;

  import kmc_flow_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic               level_go;
  level_row_t         level_row;
  logic               active;
  logic               done;
  logic [3:0]         lvl_valid;
  logic [3:0][10:0]   lvl_addr;
  logic               request_valid;
  reference_request_t request;
  logic               request_ready;
  logic               params_write;
  logic               window_valid;
  logic               final_valid;
  logic [2:0]         start_req;
  logic               solve_valid;
  logic [2:0]         solve_tag;

  kmc_flow_level dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .level_go        (level_go),
    .level_row       (level_row),
    .active          (active),
    .done            (done),
    .lvl_valid       (lvl_valid),
    .lvl_addr        (lvl_addr),
    .reference_valid (1'b0),
    .reference_addr  (11'd0),
    .level_rdata     ('0),
    .request_valid   (request_valid),
    .request         (request),
    .request_ready   (request_ready),
    .params_write    (params_write),
    .window_valid    (window_valid),
    .window_first    (),
    .window_last     (),
    .window_sum      (),
    .window_tag      (),
    .window_top      (),
    .window_bottom   (),
    .window_fx       (),
    .window_fy       (),
    .window_buffer   (),
    .window_rotate   (),
    .launch_tag      (3'd0),
    .launch_flow     (),
    .launch_buffer   (),
    .launch_level    (),
    .solve_valid     (solve_valid),
    .solve_tag       (solve_tag),
    .solve_flow      ('0),
    .solve_flag      (1'b0),
    .final_valid     (final_valid),
    .final_flow      (),
    .start_req       (start_req),
    .start_addr      (),
    .start_grant     (3'd0),
    .gf_rdata        ('0)
  );

  // REFERENCE UNIT
  // Every accepted request writes its point's parameters three cycles later.
  // The bench adds spare writes on top, which a reference unit never sends:
  // a row must still run (points + 1) / 2 pairs and no more.
  logic [2:0] answer_q;
  int         spare_left;

  assign request_ready = 1'b1;

  always @(posedge clk) begin
    answer_q <= {answer_q[1:0], request_valid & request_ready};
  end

  always @(negedge clk) begin
    logic spare;
    spare = spare_left > 0 && !answer_q[2] && $urandom_range(0, 7) == 0;
    params_write <= answer_q[2] | spare;
    if (spare) begin
      spare_left--;
    end
  end

  // SOLVE
  // A flow's new value is back 36 cycles after its offset step, when the
  // flow's next step starts.
  localparam int SOLVE_DELAY = 36;

  logic [SOLVE_DELAY-1:0]      solve_line;
  logic [SOLVE_DELAY-1:0][2:0] tag_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      solve_line <= '0;
    end else begin
      solve_line <= {solve_line[SOLVE_DELAY-2:0], dut.trigger & dut.trigger_valid};
      tag_line <= {tag_line[SOLVE_DELAY-2:0], {dut.trigger_b, dut.trigger_k}};
    end
  end

  assign solve_valid = solve_line[SOLVE_DELAY-1];
  assign solve_tag = tag_line[SOLVE_DELAY-1];

  // PAIR STARTS AND ROW END
  int pair_starts;
  int finals;
  logic done_seen;

  always @(posedge clk) begin
    if (rst_n && dut.pair_start) begin
      pair_starts++;
    end
    if (rst_n && final_valid) begin
      finals++;
    end
    if (rst_n && done) begin
      done_seen = 1'b1;
    end
  end

  int errors = 0;

  task automatic run_row(int points, int spare);
    level_row_t row;
    int pairs;

    row = '0;
    row.points = 7'(points);
    row.last.word = 7'((points * 4 - 1) / 3);
    @(negedge clk);
    level_row <= row;
    level_go <= 1'b1;
    @(negedge clk);
    level_go <= 1'b0;
    pair_starts = 0;
    finals = 0;
    done_seen = 1'b0;
    spare_left = spare;

    // Each pair takes six phases of 18 cycles.
    repeat ((points + 1) / 2 * 108 + 300) @(negedge clk);
    pairs = (points + 1) / 2;
    $display("row of %0d points with %0d spare parameter writes: %0d pairs started, %0d expected, %0d finals, done %0d",
             points, spare, pair_starts, pairs, finals, done_seen);
    if (pair_starts != pairs || finals != 3 * points || !done_seen || active) begin
      errors++;
    end
  endtask

  initial begin
    level_go = 1'b0;
    level_row = '0;
    params_write = 1'b0;
    answer_q = '0;
    spare_left = 0;
    pair_starts = 0;
    void'($urandom(1));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    run_row(4, 0);
    run_row(9, 0);
    run_row(4, 6);
    run_row(9, 6);
    run_row(1, 4);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d rows ran the wrong number of pairs", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
