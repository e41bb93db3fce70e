// Hessian of a reference window, its 11-bit reduction and the reciprocal of its determinant.
module kmc_flow_hessian (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // GRADIENT ROWS: Gx Gx, then Gy Gy, then Gx Gy, five points a row
  input  logic                        row_valid,
  input  logic                        row_first,      // first row of a pass
  input  logic                        row_last,       // last row of the last pass
  input  logic [1:0]                  row_pass,
  input  logic [4:0][9:0]             operand_a,
  input  logic [4:0][9:0]             operand_b,

  // RESULT
  output logic                        params_valid,   // one cycle
  output kmc_flow_pkg::point_params_t params,
  output logic                        busy
);

  import kmc_flow_pkg::*;

  // OPERANDS
  // The rows come through the point buffer and pass selects, so they are
  // registered before the multipliers. The reciprocal's shorter run pays
  // for this cycle.
  logic             a_valid_q;
  logic             a_first_q;
  logic             a_last_q;
  logic [1:0]       a_pass_q;
  logic [4:0][9:0]  a_q;
  logic [4:0][9:0]  b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first_q <= row_first;
    a_last_q <= row_last;
    a_pass_q <= row_pass;
    a_q <= operand_a;
    b_q <= operand_b;
  end

  // PRODUCTS
  logic             m_valid_q;
  logic             m_first_q;
  logic             m_last_q;
  logic [1:0]       m_pass_q;
  logic [4:0][19:0] product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
    end else begin
      m_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    m_first_q <= a_first_q;
    m_last_q <= a_last_q;
    m_pass_q <= a_pass_q;
    for (int p = 0; p < 5; p++) begin
      product_q[p] <= 20'($signed(a_q[p]) * $signed(b_q[p]));
    end
  end

  // SUMS
  // The passes run one after another, so one running sum serves all three
  // and each pass keeps its own copy of the result.
  logic [22:0]        hxx_sum_q;
  logic [22:0]        hyy_sum_q;
  logic signed [23:0] hxy_sum_q;
  logic signed [23:0] row_sum;
  logic signed [23:0] total;
  logic signed [23:0] running_q;
  logic               running_clock;

  always_comb begin
    row_sum = '0;
    for (int p = 0; p < 5; p++) begin
      row_sum = row_sum + 24'($signed(product_q[p]));
    end
  end

  assign total = (m_first_q ? 24'sd0 : running_q) + row_sum;

  kmc_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (m_valid_q),
    .test_enable (scan_en),
    .gated_clock (running_clock)
  );

  always_ff @(posedge running_clock) begin
    running_q <= total;
  end

  for (genvar pass = 0; pass < 3; pass++) begin : g_sum
    logic        sum_clock;
    logic [23:0] sum_q;

    kmc_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (m_valid_q & (m_pass_q == pass)),
      .test_enable (scan_en),
      .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_q <= total;
    end

    if (pass == 0) begin : g_xx
      assign hxx_sum_q = sum_q[22:0];
    end else if (pass == 1) begin : g_yy
      assign hyy_sum_q = sum_q[22:0];
    end else begin : g_xy
      assign hxy_sum_q = sum_q;
    end
  end

  // REDUCTION STEPS
  logic [4:0] step_q;   // one-hot: shift found, reduced, products, determinant, normalized

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[3:0], m_valid_q & m_last_q};
    end
  end

  logic       reduce_clock;
  logic [3:0] shift_q;
  logic [4:0] wide_length;
  logic [22:0] either;

  // The larger sum has the higher top bit, so bitlen(max) = bitlen(or).
  assign either = hxx_sum_q | hyy_sum_q;
  assign wide_length = bit_length({1'b0, either});

  kmc_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (|step_q[3:0]),
    .test_enable (scan_en),
    .gated_clock (reduce_clock)
  );

  // n
  always_ff @(posedge reduce_clock) begin
    if (step_q[0]) begin
      shift_q <= (wide_length > 5'd11) ? 4'(wide_length - 5'd11) : 4'd0;
    end
  end

  // hxx, hyy, hxy
  logic [10:0]        hxx_q;
  logic [10:0]        hyy_q;
  logic signed [11:0] hxy_q;
  logic signed [23:0] hxy_shifted;

  assign hxy_shifted = hxy_sum_q >>> shift_q;

  always_ff @(posedge reduce_clock) begin
    if (step_q[1]) begin
      hxx_q <= 11'(hxx_sum_q >> shift_q);
      hyy_q <= 11'(hyy_sum_q >> shift_q);
      hxy_q <= hxy_shifted[11:0];
    end
  end

  // det = hxx * hyy - hxy * hxy
  logic [21:0]        diagonal_q;
  logic [22:0]        cross_q;
  logic signed [23:0] det_q;

  always_ff @(posedge reduce_clock) begin
    if (step_q[2]) begin
      diagonal_q <= hxx_q * hyy_q;
      cross_q <= 23'(hxy_q * hxy_q);
    end
    if (step_q[3]) begin
      det_q <= $signed({2'b00, diagonal_q}) - $signed({1'b0, cross_q});
    end
  end

  // e and m
  logic              low_det;
  logic [4:0]        det_length;
  logic signed [5:0] exponent;
  logic [11:0]       mantissa;
  logic [23:0]       det_magnitude;

  assign low_det = det_q < 24'sd16;
  assign det_magnitude = low_det ? 24'd0 : det_q;
  assign det_length = bit_length(det_magnitude);
  assign exponent = $signed({1'b0, det_length}) - 6'sd12;
  assign mantissa = exponent[5] ? 12'(det_magnitude << (-exponent))
                  : 12'(det_magnitude >> exponent);

  // RECIPROCAL
  logic        recip_busy;
  logic        recip_done;
  logic [13:0] recip;

  kmc_flow_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (step_q[4] & ~low_det),
    .mantissa (mantissa),
    .busy     (recip_busy),
    .done     (recip_done),
    .recip    (recip)
  );

  logic result_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_valid <= 1'b0;
    end else begin
      params_valid <= recip_done | (step_q[4] & low_det);
    end
  end

  kmc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (step_q[4]),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  logic                weak_point_q;
  logic [3:0]          result_shift_q;
  logic [10:0]         result_hxx_q;
  logic [10:0]         result_hyy_q;
  logic signed [11:0]  result_hxy_q;
  logic signed [4:0]   exponent_q;

  always_ff @(posedge result_clock) begin
    weak_point_q <= low_det;
    result_shift_q <= shift_q;
    result_hxx_q <= hxx_q;
    result_hyy_q <= hyy_q;
    result_hxy_q <= hxy_q;
    exponent_q <= exponent[4:0];
  end

  assign params.weak_point = weak_point_q;
  assign params.shift = result_shift_q;
  assign params.hxx = result_hxx_q;
  assign params.hyy = result_hyy_q;
  assign params.hxy = result_hxy_q;
  assign params.recip = recip;
  assign params.exponent = exponent_q;
  assign busy = (|step_q) | a_valid_q | m_valid_q | recip_busy;

endmodule
