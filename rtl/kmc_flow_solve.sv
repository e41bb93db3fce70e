// Seven-stage solve of the 2 x 2 system and the flow update of one iteration.
module kmc_flow_solve (
  input  logic                        clk,
  input  logic                        rst_n,

  // SUMS AND POINT
  input  logic                        in_valid,
  input  logic [3:0]                  in_tag,
  input  logic signed [28:0]          sum_x,
  input  logic signed [28:0]          sum_y,
  input  kmc_flow_pkg::point_params_t params,
  input  kmc_flow_pkg::flow_t         flow,
  input  logic [1:0]                  level,

  // UPDATED FLOW
  output logic                        out_valid,
  output logic [3:0]                  out_tag,
  output kmc_flow_pkg::flow_t         out_flow,
  output logic                        out_flag,    // weak point, or a component at its bound
  output logic                        busy
);

  import kmc_flow_pkg::*;

  // CONTROL
  logic [5:0]      valid_q;
  logic [5:0][3:0] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[4:0], in_valid};
      out_valid <= valid_q[5];
    end
  end

  assign busy = |valid_q;

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[4:0], in_tag};
    out_tag <= tag_q[5];
  end

  // CARRIED OPERANDS
  // Each parameter travels only as far as the stage that uses it.
  logic [10:0]        hxx_q;
  logic [10:0]        hyy_q;
  logic signed [11:0] hxy_q;
  logic [2:0][13:0]   recip_q;
  logic [3:0][4:0]    exponent_q;
  logic [5:0]         weak_q;
  flow_t              flow_1_q;
  flow_t              flow_2_q;
  flow_t              flow_3_q;
  flow_t              flow_4_q;
  flow_t              flow_5_q;
  flow_t              flow_6_q;
  logic [4:0][1:0]    level_q;

  always_ff @(posedge clk) begin
    hxx_q <= params.hxx;
    hyy_q <= params.hyy;
    hxy_q <= params.hxy;
    recip_q <= {recip_q[1:0], params.recip};
    exponent_q <= {exponent_q[2:0], params.exponent};
    weak_q <= {weak_q[4:0], params.weak_point};
    flow_1_q <= flow;
    flow_2_q <= flow_1_q;
    flow_3_q <= flow_2_q;
    flow_4_q <= flow_3_q;
    flow_5_q <= flow_4_q;
    flow_6_q <= flow_5_q;
    level_q <= {level_q[3:0], level};
  end

  // S1: SCALE TO 18 BITS
  logic signed [28:0] scaled_x;
  logic signed [28:0] scaled_y;
  logic signed [17:0] bx_q;
  logic signed [17:0] by_q;

  assign scaled_x = sum_x >>> params.shift;
  assign scaled_y = sum_y >>> params.shift;

  always_ff @(posedge clk) begin
    bx_q <= (scaled_x > 29'sd131071) ? 18'sd131071
          : (scaled_x < -29'sd131072) ? -18'sd131072
          : scaled_x[17:0];
    by_q <= (scaled_y > 29'sd131071) ? 18'sd131071
          : (scaled_y < -29'sd131072) ? -18'sd131072
          : scaled_y[17:0];
  end

  // S2: PARTIAL PRODUCTS WITH THE HESSIAN
  // Each 18-bit operand is split at bit 9, so the products are 12 x 9.
  logic signed [20:0] a_low_q;     // hyy * bx
  logic signed [20:0] a_high_q;
  logic signed [21:0] b_low_q;     // hxy * by
  logic signed [21:0] b_high_q;
  logic signed [20:0] c_low_q;     // hxx * by
  logic signed [20:0] c_high_q;
  logic signed [21:0] d_low_q;     // hxy * bx
  logic signed [21:0] d_high_q;

  logic signed [9:0]  bx_low;
  logic signed [8:0]  bx_high;
  logic signed [9:0]  by_low;
  logic signed [8:0]  by_high;
  logic signed [11:0] hxx_signed;
  logic signed [11:0] hyy_signed;

  assign bx_low = $signed({1'b0, bx_q[8:0]});
  assign bx_high = bx_q[17:9];
  assign by_low = $signed({1'b0, by_q[8:0]});
  assign by_high = by_q[17:9];
  assign hxx_signed = $signed({1'b0, hxx_q});
  assign hyy_signed = $signed({1'b0, hyy_q});

  always_ff @(posedge clk) begin
    a_low_q <= hyy_signed * bx_low;
    a_high_q <= hyy_signed * bx_high;
    b_low_q <= hxy_q * by_low;
    b_high_q <= hxy_q * by_high;
    c_low_q <= hxx_signed * by_low;
    c_high_q <= hxx_signed * by_high;
    d_low_q <= hxy_q * bx_low;
    d_high_q <= hxy_q * bx_high;
  end

  // S3: NUMERATORS
  logic signed [29:0] nx_q;
  logic signed [29:0] ny_q;

  always_ff @(posedge clk) begin
    nx_q <= 30'(a_low_q) + (30'(a_high_q) <<< 9) - 30'(b_low_q) - (30'(b_high_q) <<< 9);
    ny_q <= 30'(c_low_q) + (30'(c_high_q) <<< 9) - 30'(d_low_q) - (30'(d_high_q) <<< 9);
  end

  // S4: PARTIAL PRODUCTS WITH THE RECIPROCAL
  // r is split at bit 7, so the products are 30 x 7. s = 23 + e lies in
  // 16..33, and the half unit 2^(s-1) is decoded here for the next stage.
  logic signed [37:0] x_low_q;
  logic signed [37:0] x_high_q;
  logic signed [37:0] y_low_q;
  logic signed [37:0] y_high_q;
  logic [17:0]        half_q;          // one-hot, bit i is 2^(15+i)
  logic signed [7:0]  recip_low;
  logic signed [7:0]  recip_high;

  assign recip_low = $signed({1'b0, recip_q[2][6:0]});
  assign recip_high = $signed({1'b0, recip_q[2][13:7]});

  always_ff @(posedge clk) begin
    x_low_q <= nx_q * recip_low;
    x_high_q <= nx_q * recip_high;
    y_low_q <= ny_q * recip_low;
    y_high_q <= ny_q * recip_high;
    for (int i = 0; i < 18; i++) begin
      half_q[i] <= $signed(exponent_q[2]) == 5'(i - 7);
    end
  end

  // S5: PRODUCTS AND ROUNDING
  logic signed [45:0] px_q;
  logic signed [45:0] py_q;
  logic [4:0]         shift_q;         // s - 16

  always_ff @(posedge clk) begin
    px_q <= 46'(x_low_q) + (46'(x_high_q) <<< 7) + $signed({13'd0, half_q, 15'd0});
    py_q <= 46'(y_low_q) + (46'(y_high_q) <<< 7) + $signed({13'd0, half_q, 15'd0});
    shift_q <= 5'(5'sd7 + $signed(exponent_q[3]));
  end

  // S6: SHIFT AND SATURATE
  logic signed [29:0] shifted_x;
  logic signed [29:0] shifted_y;
  logic signed [10:0] ddx_q;
  logic signed [10:0] ddy_q;
  logic signed [11:0] limit_u_q;
  logic signed [11:0] limit_v_q;
  logic signed [11:0] floor_u_q;       // -limit_u_q
  logic signed [11:0] floor_v_q;

  assign shifted_x = $signed(px_q[45:16]) >>> shift_q;
  assign shifted_y = $signed(py_q[45:16]) >>> shift_q;

  always_ff @(posedge clk) begin
    ddx_q <= (shifted_x > 30'sd1023) ? 11'sd1023
           : (shifted_x < -30'sd1024) ? -11'sd1024
           : shifted_x[10:0];
    ddy_q <= (shifted_y > 30'sd1023) ? 11'sd1023
           : (shifted_y < -30'sd1024) ? -11'sd1024
           : shifted_y[10:0];
    limit_u_q <= $signed({3'b000, bound_u(level_q[4])});
    limit_v_q <= $signed({6'b000000, bound_v(level_q[4])});
    floor_u_q <= -$signed({3'b000, bound_u(level_q[4])});
    floor_v_q <= -$signed({6'b000000, bound_v(level_q[4])});
  end

  // S7: UPDATE AND CLAMP
  // A component ends at its bound exactly when the update reaches or passes
  // it, so the flag comes from the clamp compares and not from the result.
  logic signed [11:0] next_u;
  logic signed [11:0] next_v;
  logic               high_u;
  logic               low_u;
  logic               high_v;
  logic               low_v;
  logic signed [9:0]  clamped_u;
  logic signed [6:0]  clamped_v;

  assign next_u = 12'(flow_6_q.u) - 12'(ddx_q);
  assign next_v = 12'(flow_6_q.v) - 12'(ddy_q);
  assign high_u = next_u >= limit_u_q;
  assign low_u = next_u <= floor_u_q;
  assign high_v = next_v >= limit_v_q;
  assign low_v = next_v <= floor_v_q;
  assign clamped_u = high_u ? 10'(limit_u_q) : low_u ? 10'(floor_u_q) : next_u[9:0];
  assign clamped_v = high_v ? 7'(limit_v_q) : low_v ? 7'(floor_v_q) : next_v[6:0];

  always_ff @(posedge clk) begin
    out_flow.u <= weak_q[5] ? flow_6_q.u : clamped_u;
    out_flow.v <= weak_q[5] ? flow_6_q.v : clamped_v;
    out_flag <= weak_q[5] | high_u | low_u | high_v | low_v;
  end

endmodule
