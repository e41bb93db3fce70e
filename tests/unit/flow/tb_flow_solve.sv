// Unit bench of the solve pipeline against vectors from the specification arithmetic.
// rtl: rtl/kmc_flow_solve.sv
module tb_flow_solve;

  import kmc_flow_pkg::*;

  localparam int COUNT = 400;
  localparam int WIDTH = 153;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [WIDTH-1:0] vectors [COUNT];

  logic               in_valid;
  logic [3:0]         in_tag;
  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;
  point_params_t      params;
  flow_t              flow;
  logic [1:0]         level;
  logic               out_valid;
  logic [3:0]         out_tag;
  flow_t              out_flow;
  logic               out_flag;

  kmc_flow_solve dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .sum_x     (sum_x),
    .sum_y     (sum_y),
    .params    (params),
    .flow      (flow),
    .level     (level),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_flow  (out_flow),
    .out_flag  (out_flag)
  );

  int expected [$];
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int vector;
      logic [9:0] want_u;
      logic [6:0] want_v;
      logic       want_flag;
      vector = expected.pop_front();
      want_u = vectors[vector][135 +: 10];
      want_v = vectors[vector][145 +: 7];
      want_flag = vectors[vector][152];
      if (out_flow.u !== want_u || out_flow.v !== want_v || out_flag !== want_flag
          || out_tag !== 4'(vector)) begin
        errors++;
        $display("MISMATCH vector %0d: u %0d v %0d flag %0d, expected %0d %0d %0d", vector,
                 out_flow.u, out_flow.v, out_flag, $signed(want_u), $signed(want_v), want_flag);
      end
      checked++;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_flow/vectors";
    end
    $readmemh({folder, "/solve.hex"}, vectors);
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int vector = 0; vector < COUNT; vector++) begin
      logic [WIDTH-1:0] line;
      line = vectors[vector];
      in_valid <= 1'b1;
      in_tag <= 4'(vector);
      sum_x <= line[0 +: 29];
      sum_y <= line[29 +: 29];
      params.weak_point <= line[58];
      params.shift <= line[59 +: 4];
      params.hxx <= line[63 +: 11];
      params.hyy <= line[74 +: 11];
      params.hxy <= line[85 +: 12];
      params.recip <= line[97 +: 14];
      params.exponent <= line[111 +: 5];
      flow.u <= line[116 +: 10];
      flow.v <= line[126 +: 7];
      level <= line[133 +: 2];
      expected.push_back(vector);
      @(posedge clk);
      if (vector % 4 == 3) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (12) @(posedge clk);
    if (errors == 0 && expected.size() == 0 && checked == COUNT) begin
      $display("solve: %0d updates checked", checked);
      $display("UNIT PASS");
    end else begin
      $display("solve: %0d updates checked, %0d mismatches", checked, errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
