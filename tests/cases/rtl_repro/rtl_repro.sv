// Small case for sign-off's rtl check with registers that synthesis merges, ties off or moves.
module rtl_repro (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic [3:0] value,
  input  logic [3:0] position,
  input  logic [1:0] row,
  input  logic [1:0] slot,
  input  logic [2:0] phase,
  output logic [3:0] copy_out,
  output logic [3:0] gated_out,
  output logic [7:0] even_out,
  output logic [3:0] split_out,
  output logic [7:0] request_out,
  output logic [5:0] tag_out,
  output logic [5:0] address_out,
  output logic [6:0] retire_out
);

  // STAGE
  logic [3:0] first_q;
  logic [3:0] second_q;
  logic [3:0] tag_q;
  logic [3:0] before_q;
  logic [3:0] upper_split;

  rtl_repro_stage u_stage (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (load),
    .value     (value),
    .split     (upper_split),
    .first_q   (first_q),
    .second_q  (second_q),
    .tag_q     (tag_q),
    .before_q  (before_q),
    .request_q (request_out)
  );

  assign copy_out = first_q ^ {second_q[0], second_q[3:1]};
  assign gated_out = tag_q ^ {before_q[0], before_q[3:1]};

  // REGISTERS EQUAL IN THEIR LOW BITS
  logic [5:0] request_tag_q;
  logic [5:0] request_address_q;

  always_ff @(posedge clk) begin
    request_tag_q <= {row, value};
    request_address_q <= {slot, value};
  end

  assign tag_out = request_tag_q;
  assign address_out = request_address_q;

  // BIT FIXED BY ARITHMETIC
  // Bit 0 of 79 - 6 * phase is always 1.
  logic [6:0] retire_q;

  always_ff @(posedge clk) begin
    if (load) begin
      retire_q <= 7'd79 - 7'd6 * phase;
    end
  end

  assign retire_out = retire_q;

  // CONSTANT BIT
  logic [7:0] even_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_q <= 8'd0;
    end else if (load) begin
      even_q <= even_q + 8'd2;
    end
  end

  assign even_out = even_q;

  // TABLE WITH A REGISTER AFTER IT
  logic [3:0] position_q;
  logic [3:0] split;
  logic [3:0] split_q;

  always_ff @(posedge clk) begin
    position_q <= position;
    split_q <= split;
  end

  // Position mod 12 split into {position div 3, position mod 3}.
  always_comb begin
    case (position_q)
      4'd0:    split = {2'd0, 2'd0};
      4'd1:    split = {2'd0, 2'd1};
      4'd2:    split = {2'd0, 2'd2};
      4'd3:    split = {2'd1, 2'd0};
      4'd4:    split = {2'd1, 2'd1};
      4'd5:    split = {2'd1, 2'd2};
      4'd6:    split = {2'd2, 2'd0};
      4'd7:    split = {2'd2, 2'd1};
      4'd8:    split = {2'd2, 2'd2};
      4'd9:    split = {2'd3, 2'd0};
      4'd10:   split = {2'd3, 2'd1};
      default: split = {2'd3, 2'd2};
    endcase
  end

  assign split_out = split_q;

  // TABLE BEHIND ITS ADDRESS REGISTER
  // The table's output goes straight into the stage, so a synthesis that keeps the stage sees
  // no register after the table and moves the address register through it.
  logic [3:0] upper_q;

  always_ff @(posedge clk) begin
    upper_q <= {row, slot};
  end

  always_comb begin
    case (upper_q)
      4'd0:    upper_split = {2'd0, 2'd0};
      4'd1:    upper_split = {2'd0, 2'd1};
      4'd2:    upper_split = {2'd0, 2'd2};
      4'd3:    upper_split = {2'd1, 2'd0};
      4'd4:    upper_split = {2'd1, 2'd1};
      4'd5:    upper_split = {2'd1, 2'd2};
      4'd6:    upper_split = {2'd2, 2'd0};
      4'd7:    upper_split = {2'd2, 2'd1};
      4'd8:    upper_split = {2'd2, 2'd2};
      4'd9:    upper_split = {2'd3, 2'd0};
      4'd10:   upper_split = {2'd3, 2'd1};
      default: upper_split = {2'd3, 2'd2};
    endcase
  end

endmodule
