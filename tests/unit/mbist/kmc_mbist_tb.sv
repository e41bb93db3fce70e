`timescale 1ns/1ps

module kmc_mbist_tb;

  localparam int MACROS = 22;
  localparam int LEVEL_WORDS = 2048;
  localparam int EXPECTED_CYCLES = 10 * LEVEL_WORDS + 5;
  localparam int CYCLE_LIMIT = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic active;
  logic done;
  logic fail;
  logic [4:0] fail_id;

  always #0.5 clk = ~clk;

  // FUNCTIONAL SIDE, ALL MACROS AT FULL WIDTH
  logic         func_ce [MACROS];
  logic         func_we [MACROS];
  logic [10:0]  func_addr [MACROS];
  logic [255:0] func_wdata [MACROS];
  logic [255:0] func_rdata [MACROS];

  function automatic int width_of(int index);
    if (index >= 12 && index < 16) return 39;
    if (index >= 16 && index < 19) return 128;
    return 256;
  endfunction

  function automatic int depth_of(int index);
    return (index >= 12 && index < 16) ? 2048 : 256;
  endfunction

  function automatic logic [255:0] width_mask(int index);
    return (256'(1) << width_of(index)) - 256'(1);
  endfunction

  // TEST BUSES
  logic        band_bist_select;
  logic        band_bist_ce;
  logic        band_bist_we;
  logic [7:0]  band_bist_addr;
  logic        band_bist_data;
  logic [11:0] band_bist_error;
  logic        level_bist_select;
  logic        level_bist_ce;
  logic        level_bist_we;
  logic [10:0] level_bist_addr;
  logic        level_bist_data;
  logic [3:0]  level_bist_error;
  logic        gridflow_bist_select;
  logic        gridflow_bist_ce;
  logic        gridflow_bist_we;
  logic [7:0]  gridflow_bist_addr;
  logic        gridflow_bist_data;
  logic [2:0]  gridflow_bist_error;
  logic        wtap_bist_select;
  logic        wtap_bist_ce;
  logic        wtap_bist_we;
  logic [7:0]  wtap_bist_addr;
  logic        wtap_bist_data;
  logic [2:0]  wtap_bist_error;

  kmc_mbist u_mbist (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .start                (start),
    .active               (active),
    .done                 (done),
    .fail                 (fail),
    .fail_id              (fail_id),
    .band_bist_select     (band_bist_select),
    .band_bist_ce         (band_bist_ce),
    .band_bist_we         (band_bist_we),
    .band_bist_addr       (band_bist_addr),
    .band_bist_data       (band_bist_data),
    .band_bist_error      (band_bist_error),
    .level_bist_select    (level_bist_select),
    .level_bist_ce        (level_bist_ce),
    .level_bist_we        (level_bist_we),
    .level_bist_addr      (level_bist_addr),
    .level_bist_data      (level_bist_data),
    .level_bist_error     (level_bist_error),
    .gridflow_bist_select (gridflow_bist_select),
    .gridflow_bist_ce     (gridflow_bist_ce),
    .gridflow_bist_we     (gridflow_bist_we),
    .gridflow_bist_addr   (gridflow_bist_addr),
    .gridflow_bist_data   (gridflow_bist_data),
    .gridflow_bist_error  (gridflow_bist_error),
    .wtap_bist_select     (wtap_bist_select),
    .wtap_bist_ce         (wtap_bist_ce),
    .wtap_bist_we         (wtap_bist_we),
    .wtap_bist_addr       (wtap_bist_addr),
    .wtap_bist_data       (wtap_bist_data),
    .wtap_bist_error      (wtap_bist_error)
  );

  // COLLARS, NAMED AS IN THE TOP
  for (genvar i = 0; i < 12; i++) begin : g_band
    kmc_mbist_collar #(
      .ADDR_W (8),
      .WIDTH  (256)
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .func_ce     (func_ce[i]),
      .func_we     (func_we[i]),
      .func_addr   (func_addr[i][7:0]),
      .func_wdata  (func_wdata[i]),
      .func_rdata  (func_rdata[i]),
      .bist_select (band_bist_select),
      .bist_ce     (band_bist_ce),
      .bist_we     (band_bist_we),
      .bist_addr   (band_bist_addr),
      .bist_data   (band_bist_data),
      .bist_error  (band_bist_error[i])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_level
    logic [38:0] rdata;
    kmc_mbist_collar #(
      .ADDR_W (11),
      .WIDTH  (39)
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .func_ce     (func_ce[12+s]),
      .func_we     (func_we[12+s]),
      .func_addr   (func_addr[12+s]),
      .func_wdata  (func_wdata[12+s][38:0]),
      .func_rdata  (rdata),
      .bist_select (level_bist_select),
      .bist_ce     (level_bist_ce),
      .bist_we     (level_bist_we),
      .bist_addr   (level_bist_addr),
      .bist_data   (level_bist_data),
      .bist_error  (level_bist_error[s])
    );
    assign func_rdata[12+s] = 256'(rdata);
  end

  for (genvar k = 0; k < 3; k++) begin : g_gridflow
    logic [127:0] rdata;
    kmc_mbist_collar #(
      .ADDR_W (8),
      .WIDTH  (128)
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .func_ce     (func_ce[16+k]),
      .func_we     (func_we[16+k]),
      .func_addr   (func_addr[16+k][7:0]),
      .func_wdata  (func_wdata[16+k][127:0]),
      .func_rdata  (rdata),
      .bist_select (gridflow_bist_select),
      .bist_ce     (gridflow_bist_ce),
      .bist_we     (gridflow_bist_we),
      .bist_addr   (gridflow_bist_addr),
      .bist_data   (gridflow_bist_data),
      .bist_error  (gridflow_bist_error[k])
    );
    assign func_rdata[16+k] = 256'(rdata);
  end

  for (genvar j = 0; j < 3; j++) begin : g_wtap
    kmc_mbist_collar #(
      .ADDR_W (8),
      .WIDTH  (256)
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .func_ce     (func_ce[19+j]),
      .func_we     (func_we[19+j]),
      .func_addr   (func_addr[19+j][7:0]),
      .func_wdata  (func_wdata[19+j]),
      .func_rdata  (func_rdata[19+j]),
      .bist_select (wtap_bist_select),
      .bist_ce     (wtap_bist_ce),
      .bist_we     (wtap_bist_we),
      .bist_addr   (wtap_bist_addr),
      .bist_data   (wtap_bist_data),
      .bist_error  (wtap_bist_error[j])
    );
  end

  // CHECKING
  int errors = 0;
  logic fault_planted;
  int expect_id;
  logic expect_fail;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  task automatic functional_idle();
    for (int index = 0; index < MACROS; index++) begin
      func_ce[index] = 1'b0;
      func_we[index] = 1'b0;
      func_addr[index] = '0;
      func_wdata[index] = '0;
    end
  endtask

  task automatic functional_access(int index, logic write, int addr, logic [255:0] data);
    func_ce[index] = 1'b1;
    func_we[index] = write;
    func_addr[index] = 11'(addr % depth_of(index));
    func_wdata[index] = data & width_mask(index);
  endtask

  // Writes two random words and zero over ones at three addresses of every macro,
  // reads them back, and checks that the read data holds while the macro is idle.
  task automatic functional_check(string phase);
    logic [255:0] first_word [MACROS];
    logic [255:0] second_word [MACROS];
    int base;
    base = int'($urandom_range(0, 250));
    for (int index = 0; index < MACROS; index++) begin
      first_word[index] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      second_word[index] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      first_word[index] &= width_mask(index);
      second_word[index] &= width_mask(index);
    end

    @(negedge clk);
    for (int index = 0; index < MACROS; index++) functional_access(index, 1'b1, base, first_word[index]);
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) functional_access(index, 1'b1, base + 1, second_word[index]);
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) functional_access(index, 1'b1, base + 2, '1);
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) functional_access(index, 1'b1, base + 2, '0);
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) functional_access(index, 1'b0, base, '0);
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) begin
      if (func_rdata[index] !== first_word[index]) report_error($sformatf("%s: macro %0d first word read %h", phase, index, func_rdata[index]));
      functional_access(index, 1'b0, base + 1, '0);
    end
    @(negedge clk);
    for (int index = 0; index < MACROS; index++) begin
      if (func_rdata[index] !== second_word[index]) report_error($sformatf("%s: macro %0d second word read %h", phase, index, func_rdata[index]));
      functional_access(index, 1'b0, base + 2, '0);
    end
    @(negedge clk);
    functional_idle();
    for (int index = 0; index < MACROS; index++) begin
      if (func_rdata[index] !== '0) report_error($sformatf("%s: macro %0d zero over ones read %h", phase, index, func_rdata[index]));
    end
    repeat (2) @(negedge clk);
    for (int index = 0; index < MACROS; index++) begin
      if (func_rdata[index] !== '0) report_error($sformatf("%s: macro %0d read data not held", phase, index));
    end
  endtask

  task automatic functional_noise();
    for (int index = 0; index < MACROS; index++) begin
      func_ce[index] = 1'($urandom);
      func_we[index] = 1'($urandom);
      func_addr[index] = 11'($urandom);
      func_wdata[index] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  function automatic logic any_test_access();
    return band_bist_ce | level_bist_ce | gridflow_bist_ce | wtap_bist_ce;
  endfunction

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    if (active || done || fail || fail_id != 0 || any_test_access()) begin
      report_error("results or test bus not cleared by reset");
    end
  endtask

  // SEQUENCE
  int cycles;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    expect_id = 0;
    expect_fail = 1'($value$plusargs("expect_id=%d", expect_id));
    fault_planted = 1'($test$plusargs("sram_fault="));
    functional_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (!fault_planted) functional_check("before test");

    // a test cut short by reset leaves nothing behind
    pulse_start();
    repeat (3000) @(negedge clk);
    if (!active || done) report_error("test not running before the reset");
    reset_for(1);
    repeat (4) @(negedge clk);
    if (any_test_access()) report_error("test bus active after reset");

    // full test, with functional noise that the collars must ignore
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < CYCLE_LIMIT + 1000) begin
      if (!active) report_error($sformatf("active low in cycle %0d of the test", cycles));
      functional_noise();
      @(negedge clk);
      cycles++;
    end
    functional_idle();
    $display("mbist start to done: %0d cycles (expected %0d, limit %0d)", cycles, EXPECTED_CYCLES, CYCLE_LIMIT);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!done) report_error("done never rose");
    if (active) report_error("active still high with done");
    if (cycles != EXPECTED_CYCLES) report_error($sformatf("test took %0d cycles", cycles));
    if (cycles > CYCLE_LIMIT) report_error("test longer than the limit");
    $display("mbist result: fail %0d, fail_id %0d", fail, fail_id);
    if (fail !== expect_fail) report_error($sformatf("fail %0d, expected %0d", fail, expect_fail));
    if (expect_fail && fail_id !== 5'(expect_id)) report_error($sformatf("fail_id %0d, expected %0d", fail_id, expect_id));
    if (!expect_fail && fail_id !== '0) report_error("fail_id set on a passing test");

    // results hold, and a second start is ignored
    begin
      logic held_fail;
      logic [4:0] held_id;
      held_fail = fail;
      held_id = fail_id;
      repeat (50) @(negedge clk);
      pulse_start();
      repeat (200) begin
        @(negedge clk);
        if (!done || active || fail !== held_fail || fail_id !== held_id) report_error("result not held");
        if (any_test_access()) report_error("second start ran the test again");
      end
    end

    // reset returns the macros to the functional side
    reset_for(1);
    @(negedge clk);
    if (!fault_planted) functional_check("after reset");

    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
