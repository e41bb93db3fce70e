// Unit bench of the Hessian reduction and reciprocal against vectors from the specification arithmetic.
// rtl: rtl/kmc_flow_hessian.sv rtl/kmc_flow_reciprocal.sv
module tb_flow_hessian;

  import kmc_flow_pkg::*;

  localparam int COUNT = 400;
  localparam int WIDTH = 558;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [WIDTH-1:0] vectors [COUNT];

  logic            row_valid;
  logic            row_first;
  logic            row_last;
  logic [1:0]      row_pass;
  logic [4:0][9:0] operand_a;
  logic [4:0][9:0] operand_b;
  logic            params_valid;
  point_params_t   params;
  logic            busy;

  kmc_flow_hessian dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_pass     (row_pass),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .params_valid (params_valid),
    .params       (params),
    .busy         (busy)
  );

  int checked = 0;
  int errors = 0;
  int weak_count = 0;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_flow/vectors";
    end
    $readmemh({folder, "/hessian.hex"}, vectors);
    row_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int vector = 0; vector < COUNT; vector++) begin
      logic [WIDTH-1:0] line;
      logic             want_weak;
      int               wait_cycles;
      line = vectors[vector];
      // passes Gx Gx, Gy Gy, Gx Gy
      for (int pass = 0; pass < 3; pass++) begin
        for (int row = 0; row < 5; row++) begin
          row_valid <= 1'b1;
          row_first <= (row == 0);
          row_last <= (pass == 2) && (row == 4);
          row_pass <= 2'(pass);
          for (int i = 0; i < 5; i++) begin
            operand_a[i] <= line[(pass == 1 ? 250 : 0) + (row * 5 + i) * 10 +: 10];
            operand_b[i] <= line[(pass == 0 ? 0 : 250) + (row * 5 + i) * 10 +: 10];
          end
          @(posedge clk);
        end
      end
      row_valid <= 1'b0;
      wait_cycles = 0;
      while (!params_valid && wait_cycles < 40) begin
        @(posedge clk);
        wait_cycles++;
      end
      want_weak = line[500];
      weak_count += int'(want_weak);
      if (!params_valid
          || params.weak_point !== want_weak
          || params.shift !== line[501 +: 4]
          || params.hxx !== line[505 +: 11]
          || params.hyy !== line[516 +: 11]
          || params.hxy !== line[527 +: 12]
          || (!want_weak && (params.recip !== line[539 +: 14] || params.exponent !== line[553 +: 5]))) begin
        errors++;
        $display("MISMATCH vector %0d: weak %0d n %0d hxx %0d hyy %0d hxy %0d r %0d e %0d", vector,
                 params.weak_point, params.shift, params.hxx, params.hyy, params.hxy, params.recip,
                 params.exponent);
      end
      checked++;
      @(posedge clk);
    end
    if (errors == 0 && checked == COUNT && weak_count > 0 && weak_count < COUNT) begin
      $display("hessian: %0d points checked, %0d weak", checked, weak_count);
      $display("UNIT PASS");
    end else begin
      $display("hessian: %0d points checked, %0d mismatches, %0d weak", checked, errors, weak_count);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
