// Window-row datapath of one flow iteration.
module kmc_flow_iteration (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // WINDOW ROW, ONE CYCLE BEFORE THE TEMPLATE
  input  logic                     row_valid,
  input  logic                     row_first,
  input  logic                     row_last,
  input  logic [1:0]               row_sum,        // accumulator of the flow
  input  logic [3:0]               row_tag,
  input  logic [5:0][12:0]         row_top,        // I(x0 + p, y0)
  input  logic [5:0][12:0]         row_bottom,     // I(x0 + p, y0 + 1)
  input  logic [3:0]               fraction_x,
  input  logic [3:0]               fraction_y,

  // TEMPLATE AND GRADIENTS OF THE ROW
  input  kmc_flow_pkg::window_row_t window_row,

  // SUMS
  output logic                     sum_valid,
  output logic [1:0]               sum_index,
  output logic [3:0]               sum_tag,
  output logic signed [28:0]       sum_x,
  output logic signed [28:0]       sum_y,
  output logic                     busy
);

  import kmc_flow_pkg::*;

  // CONTROL
  logic       h_valid_q;
  logic       e_valid_q;
  logic       p_valid_q;
  logic       r_valid_q;
  logic       h_first_q;
  logic       e_first_q;
  logic       p_first_q;
  logic       r_first_q;
  logic       h_last_q;
  logic       e_last_q;
  logic       p_last_q;
  logic       r_last_q;
  logic [1:0] h_sum_q;
  logic [1:0] e_sum_q;
  logic [1:0] p_sum_q;
  logic [1:0] r_sum_q;
  logic [3:0] h_tag_q;
  logic [3:0] e_tag_q;
  logic [3:0] p_tag_q;
  logic [3:0] r_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid_q <= 1'b0;
      e_valid_q <= 1'b0;
      p_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      h_valid_q <= row_valid;
      e_valid_q <= h_valid_q;
      p_valid_q <= e_valid_q;
      r_valid_q <= p_valid_q;
      sum_valid <= r_valid_q & r_last_q;
    end
  end

  always_ff @(posedge clk) begin
    h_first_q <= row_first;
    e_first_q <= h_first_q;
    p_first_q <= e_first_q;
    r_first_q <= p_first_q;
    h_last_q <= row_last;
    e_last_q <= h_last_q;
    p_last_q <= e_last_q;
    r_last_q <= p_last_q;
    h_sum_q <= row_sum;
    e_sum_q <= h_sum_q;
    p_sum_q <= e_sum_q;
    r_sum_q <= p_sum_q;
    sum_index <= r_sum_q;
    h_tag_q <= row_tag;
    e_tag_q <= h_tag_q;
    p_tag_q <= e_tag_q;
    r_tag_q <= p_tag_q;
    sum_tag <= r_tag_q;
  end

  assign busy = h_valid_q | e_valid_q | p_valid_q | r_valid_q;

  // VERTICAL
  // The interpolation is separable, so the six columns are first weighted
  // vertically, (16 - fy) a + fy b as 16 a - fy a + fy b, and the five lanes
  // then share them. The rounding 128 enters as 8 on each column, because
  // the horizontal weights sum to 16.
  logic [5:0][16:0] v_q;
  logic [3:0]       v_fraction_x_q;
  logic [4:0]       v_weight_x_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      v_q[p] <= 17'({row_top[p], 4'd0}) - 17'(row_top[p] * fraction_y) + 17'(row_bottom[p] * fraction_y) + 17'd8;
    end
    v_fraction_x_q <= fraction_x;
    v_weight_x_q <= 5'd16 - 5'(fraction_x);
  end

  // HORIZONTAL AND ERROR
  // The template is folded into the rounded sum, so Wp - T comes out of one
  // adder tree: floor((S + 128) / 256) - T = floor((S + 128 - 256 T) / 256).
  logic [4:0][13:0] error_q;
  logic [4:0][9:0]  e_gradient_x_q;
  logic [4:0][9:0]  e_gradient_y_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      logic [23:0] sum;
      sum = 24'(v_q[p] * v_weight_x_q) + 24'(v_q[p + 1] * v_fraction_x_q)
          - {3'b000, window_row.template_px[p], 8'd0};
      error_q[p] <= sum[21:8];
    end
    e_gradient_x_q <= window_row.gradient_x;
    e_gradient_y_q <= window_row.gradient_y;
  end

  // PRODUCTS
  // E is split at bit 7, so each lane forms two 10 x 7 products and the row
  // sum adds ten terms.
  logic [4:0][16:0] product_x_low_q;
  logic [4:0][16:0] product_x_high_q;
  logic [4:0][16:0] product_y_low_q;
  logic [4:0][16:0] product_y_high_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      logic signed [7:0] error_low;
      logic signed [6:0] error_high;
      error_low = $signed({1'b0, error_q[p][6:0]});
      error_high = error_q[p][13:7];
      product_x_low_q[p] <= $signed(e_gradient_x_q[p]) * error_low;
      product_x_high_q[p] <= $signed(e_gradient_x_q[p]) * error_high;
      product_y_low_q[p] <= $signed(e_gradient_y_q[p]) * error_low;
      product_y_high_q[p] <= $signed(e_gradient_y_q[p]) * error_high;
    end
  end

  // ROW SUMS
  logic signed [25:0] row_x_q;
  logic signed [25:0] row_y_q;

  always_ff @(posedge clk) begin
    logic signed [25:0] row_x;
    logic signed [25:0] row_y;
    row_x = '0;
    row_y = '0;
    for (int p = 0; p < 5; p++) begin
      row_x = row_x + 26'($signed(product_x_low_q[p])) + (26'($signed(product_x_high_q[p])) <<< 7);
      row_y = row_y + 26'($signed(product_y_low_q[p])) + (26'($signed(product_y_high_q[p])) <<< 7);
    end
    row_x_q <= row_x;
    row_y_q <= row_y;
  end

  // ACCUMULATE
  logic [2:0][28:0]        acc_x_q;
  logic [2:0][28:0]        acc_y_q;
  logic signed [28:0]      base_x;
  logic signed [28:0]      base_y;

  assign base_x = r_first_q ? 29'sd0 : $signed(acc_x_q[r_sum_q]);
  assign base_y = r_first_q ? 29'sd0 : $signed(acc_y_q[r_sum_q]);

  for (genvar index = 0; index < 3; index++) begin : g_acc
    logic acc_clock;

    kmc_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (r_valid_q & (r_sum_q == index)),
      .test_enable (scan_en),
      .gated_clock (acc_clock)
    );

    logic [28:0] x_q;
    logic [28:0] y_q;

    always_ff @(posedge acc_clock) begin
      x_q <= base_x + 29'(row_x_q);
      y_q <= base_y + 29'(row_y_q);
    end

    assign acc_x_q[index] = x_q;
    assign acc_y_q[index] = y_q;
  end

  assign sum_x = acc_x_q[sum_index];
  assign sum_y = acc_y_q[sum_index];

endmodule
