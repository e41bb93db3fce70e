// Unit bench of the window-row datapath against vectors from the specification arithmetic.
// rtl: rtl/kmc_flow_iteration.sv
module tb_flow_iteration;

  import kmc_flow_pkg::*;

  localparam int COUNT = 400;
  localparam int WIDTH = 1359;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [WIDTH-1:0] vectors [COUNT];
  int               expected [$];

  logic             row_valid;
  logic             row_first;
  logic             row_last;
  logic [1:0]       row_sum;
  logic [5:0][12:0] row_top;
  logic [5:0][12:0] row_bottom;
  logic [3:0]       fraction_x;
  logic [3:0]       fraction_y;
  window_row_t      window_row;
  logic             sum_valid;
  logic [1:0]       sum_index;
  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;
  logic             busy;

  kmc_flow_iteration dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_sum    (row_sum),
    .row_tag    (4'd0),
    .row_top    (row_top),
    .row_bottom (row_bottom),
    .fraction_x (fraction_x),
    .fraction_y (fraction_y),
    .window_row (window_row),
    .sum_valid  (sum_valid),
    .sum_index  (sum_index),
    .sum_tag    (),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .busy       (busy)
  );

  function automatic logic [12:0] lane(int vector, int row, int p);
    return vectors[vector][(row * 6 + p) * 13 +: 13];
  endfunction

  // SCHEDULE
  // Entry t drives the row inputs in cycle t and the template of entry t - 1.
  int schedule_vector [$];
  int schedule_row [$];
  int schedule_slot [$];

  task automatic add(int vector, int row, int slot);
    schedule_vector.push_back(vector);
    schedule_row.push_back(row);
    schedule_slot.push_back(slot);
  endtask

  task automatic drive(int t);
    int vector;
    int row;
    row_valid <= 1'b0;
    if (t < schedule_vector.size() && schedule_vector[t] >= 0) begin
      vector = schedule_vector[t];
      row = schedule_row[t];
      row_valid <= 1'b1;
      row_first <= (row == 0);
      row_last <= (row == 4);
      row_sum <= 2'(schedule_slot[t]);
      for (int p = 0; p < 6; p++) begin
        row_top[p] <= lane(vector, row, p);
        row_bottom[p] <= lane(vector, row + 1, p);
      end
      fraction_x <= vectors[vector][468 +: 4];
      fraction_y <= vectors[vector][472 +: 4];
      if (row == 4) begin
        expected.push_back(vector);
      end
    end
    if (t > 0 && t - 1 < schedule_vector.size() && schedule_vector[t - 1] >= 0) begin
      vector = schedule_vector[t - 1];
      row = schedule_row[t - 1];
      for (int i = 0; i < 5; i++) begin
        window_row.template_px[i] <= vectors[vector][476 + (row * 5 + i) * 13 +: 13];
        window_row.gradient_x[i] <= vectors[vector][801 + (row * 5 + i) * 10 +: 10];
        window_row.gradient_y[i] <= vectors[vector][1051 + (row * 5 + i) * 10 +: 10];
      end
    end
  endtask

  // CHECK
  int checked = 0;
  int errors = 0;
  int busy_errors = 0;

  // busy must be high exactly while a row is in one of the four stages
  // before the row sum, since the engine takes it as not idle.
  logic [3:0] rows_inside;

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_inside <= '0;
    end else begin
      if (busy !== |rows_inside) begin
        busy_errors++;
        if (busy_errors < 10) begin
          $display("MISMATCH busy %b with rows in stages %b", busy, rows_inside);
        end
      end
      rows_inside <= {rows_inside[2:0], row_valid};
    end
  end

  always @(posedge clk) begin
    if (rst_n && sum_valid) begin
      int vector;
      logic signed [28:0] want_x;
      logic signed [28:0] want_y;
      vector = expected.pop_front();
      want_x = vectors[vector][1301 +: 29];
      want_y = vectors[vector][1330 +: 29];
      if (sum_x !== want_x || sum_y !== want_y) begin
        errors++;
        $display("MISMATCH vector %0d: bx %0d by %0d, expected %0d %0d", vector, sum_x, sum_y, want_x, want_y);
      end
      checked++;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_flow/vectors";
    end
    $readmemh({folder, "/iteration.hex"}, vectors);
    row_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one flow at a time, five rows back to back, as at level 0
    for (int vector = 0; vector < COUNT / 2; vector++) begin
      for (int row = 0; row < 5; row++) begin
        add(vector, row, 0);
      end
      if (vector % 3 == 0) begin
        add(-1, 0, 0);
      end
    end

    // three flows interleaved row by row, as at levels 1 and 2
    for (int base = COUNT / 2; base + 3 <= COUNT; base += 3) begin
      for (int row = 0; row < 5; row++) begin
        for (int slot = 0; slot < 3; slot++) begin
          add(base + slot, row, slot);
        end
      end
    end

    for (int t = 0; t <= schedule_vector.size(); t++) begin
      drive(t);
      @(posedge clk);
    end
    row_valid <= 1'b0;
    repeat (10) @(posedge clk);

    if (errors == 0 && busy_errors == 0 && expected.size() == 0 && checked > 0) begin
      $display("iteration: %0d flows checked", checked);
      $display("UNIT PASS");
    end else begin
      $display("iteration: %0d flows checked, %0d mismatches, %0d missing, %0d busy errors", checked, errors,
               expected.size(), busy_errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
