// Vectoring CORDIC, one step a stage, that returns phase and the amplitude with the gain removed.
module kmc_cordic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,       // every stage moves

  // I AND Q
  input  logic         in_valid,
  input  logic [12:0]  in_i,          // signed
  input  logic [12:0]  in_q,
  input  logic [3:0]   in_tag,        // carried alongside

  // PHASE AND AMPLITUDE
  output logic         out_valid,
  output logic [15:0]  out_phase,
  output logic [14:0]  out_amplitude,
  output logic [3:0]   out_tag,
  output logic         busy           // a stage holds a value
);

  localparam int STEPS = 14;

  localparam logic [STEPS-1:0][15:0] ATAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // STAGE OUTPUTS
  // Stage 0 holds the start vector, stage s the vector after step s - 1.
  logic [STEPS:0]             valid;
  logic [STEPS:0][3:0]        tag;
  logic [STEPS:0][16:0]       x;     // never negative
  logic [STEPS-1:0][17:0]     y;
  logic [STEPS:0][15:0]       z;

  // START VECTOR
  // A vector in the left half-plane is turned by half a turn first.
  logic        start_clock;
  logic        start_valid_q;
  logic [3:0]  start_tag_q;
  logic [16:0] start_x_q;
  logic [17:0] start_y_q;
  logic        start_turn_q;

  kmc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else begin
      start_valid_q <= in_valid;
    end
  end

  always_ff @(posedge start_clock) begin
    start_tag_q <= in_tag;
    start_turn_q <= in_i[12];
    if (in_i[12]) begin
      start_x_q <= {1'b0, 13'(-$signed(in_i)), 3'b000};
      start_y_q <= 18'(-($signed(in_q) * 18'sd8));
    end else begin
      start_x_q <= {1'b0, in_i, 3'b000};
      start_y_q <= 18'($signed(in_q) * 18'sd8);
    end
  end

  assign valid[0] = start_valid_q;
  assign tag[0] = start_tag_q;
  assign x[0] = start_x_q;
  assign y[0] = start_y_q;
  assign z[0] = {start_turn_q, 15'd0};

  // ROTATIONS
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic               step_clock;
    logic               valid_q;
    logic [3:0]         tag_q;
    logic [16:0]        x_q;
    logic [15:0]        z_q;
    logic signed [18:0] x_now;
    logic signed [18:0] y_now;
    logic signed [18:0] y_shift;
    logic               down;

    kmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance | ~rst_n),
      .test_enable (scan_en),
      .gated_clock (step_clock)
    );

    assign x_now = $signed({2'b00, x[step]});
    assign y_now = $signed({y[step][17], y[step]});
    assign y_shift = y_now >>> step;
    assign down = y[step][17];

    always_ff @(posedge step_clock) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[step];
      end
    end

    always_ff @(posedge step_clock) begin
      tag_q <= tag[step];
      x_q <= 17'(down ? x_now - y_shift : x_now + y_shift);
      z_q <= down ? z[step] - ATAN[step] : z[step] + ATAN[step];
    end

    assign valid[step + 1] = valid_q;
    assign tag[step + 1] = tag_q;
    assign x[step + 1] = x_q;
    assign z[step + 1] = z_q;

    // The last step's y is not used.
    if (step < STEPS - 1) begin : g_y
      logic signed [18:0] x_shift;
      logic [17:0]        y_q;

      assign x_shift = x_now >>> step;

      always_ff @(posedge step_clock) begin
        y_q <= 18'(down ? y_now + x_shift : y_now - x_shift);
      end

      assign y[step + 1] = y_q;
    end
  end

  // GAIN
  // x times 4975 is split over two stages as x * 5120 - x * 145.
  logic        gain_clock;
  logic        gain_valid_q;
  logic [3:0]  gain_tag_q;
  logic [29:0] gain_high_q;
  logic [24:0] gain_low_q;
  logic [15:0] gain_phase_q;

  kmc_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    if (!rst_n) begin
      gain_valid_q <= 1'b0;
    end else begin
      gain_valid_q <= valid[STEPS];
    end
  end

  always_ff @(posedge gain_clock) begin
    gain_tag_q <= tag[STEPS];
    gain_high_q <= {x[STEPS], 12'd0} + {2'd0, x[STEPS], 10'd0};
    gain_low_q <= {1'b0, x[STEPS], 7'd0} + {4'd0, x[STEPS], 4'd0} + {8'd0, x[STEPS]};
    gain_phase_q <= z[STEPS];
  end

  logic [29:0] product;
  logic        final_clock;

  assign product = gain_high_q - {5'd0, gain_low_q} + 30'd32768;

  kmc_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (final_clock)
  );

  always_ff @(posedge final_clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= gain_valid_q;
    end
  end

  always_ff @(posedge final_clock) begin
    out_tag <= gain_tag_q;
    out_amplitude <= {1'b0, product[29:16]};
    out_phase <= gain_phase_q;
  end

  assign busy = (|valid) | gain_valid_q | out_valid;

endmodule
