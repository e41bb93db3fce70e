// Level-0 grid flow of one moving subframe, blended over its two grid rows one grid column at a time.
module kmc_warp_gridflow (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // OUTPUT ROW
  input  logic                flush,          // new output row, start from grid column 0
  input  logic [1:0]          active,         // grid rows that have weight in this output row
  input  logic [1:0]          wy,             // weight of the lower row
  input  logic [1:0]          first_slot,     // upper grid row mod 4
  input  logic [7:0]          points,         // grid columns N0
  input  logic [1:0][4:0]     ready_words,    // words of each grid row written so far
  input  logic                advance,        // the next pixel moves one grid column right

  // COLUMNS gx AND gx + 1: {flag, v, u} with u and v four times the flow
  output logic [21:0]         column_left,
  output logic [21:0]         column_right,
  output logic                left_valid,
  output logic                right_valid,

  // MACRO PORT
  output logic                req,
  output logic [7:0]          req_addr,
  input  logic                grant,
  input  logic [127:0]        rdata
);

  // Sum of a, b and a carry in four 8-bit carry-select segments, so that no
  // carry ripples through more than eight bits. Each upper segment is summed
  // with carry in 0 and 1, the latter as {a, 1} + {b, 1} to keep the two
  // adders apart.
  function automatic logic [31:0] quick_add(input logic [31:0] a, input logic [31:0] b,
                                            input logic carry);
    logic [3:0][8:0] part;

    part[0] = 9'(({1'b0, a[7:0], carry} + {1'b0, b[7:0], carry}) >> 1);
    for (int s = 1; s < 4; s++) begin
      logic [8:0] carry_0;
      logic [8:0] carry_1;

      carry_0 = {1'b0, a[8 * s +: 8]} + {1'b0, b[8 * s +: 8]};
      carry_1 = 9'(({1'b0, a[8 * s +: 8], 1'b1} + {1'b0, b[8 * s +: 8], 1'b1}) >> 1);
      part[s] = part[s - 1][8] ? carry_1 : carry_0;
    end
    return {part[3][7:0], part[2][7:0], part[1][7:0], part[0][7:0]};
  endfunction

  // Three operands to two, the carries already shifted up.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
    logic [31:0] carries;

    carries = (a & b) | (a & c) | (b & c);
    return {carries[30:0], 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [31:0] quick_add3(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
    logic [63:0] pair;

    pair = carry_save(a, b, c);
    return quick_add(pair[31:0], pair[63:32], 1'b0);
  endfunction

  // NEXT COLUMN
  logic       column_clock;
  logic [7:0] next_point_q;
  logic [6:0] offset_hot_q;    // next column within its word, one-hot
  logic [4:0] next_word_q;
  logic       more;
  logic [1:0] present;
  logic       load;

  assign more = next_point_q != points;
  assign load = present[0] & (present[1] | ~active[1]) & more & ~(left_valid & right_valid) & ~advance;

  kmc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (load | flush | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (!rst_n || flush) begin
      next_point_q <= '0;
      offset_hot_q <= 7'd1;
      next_word_q <= '0;
    end else begin
      next_point_q <= next_point_q + 8'd1;
      offset_hot_q <= {offset_hot_q[5:0], offset_hot_q[6]};
      next_word_q <= offset_hot_q[6] ? next_word_q + 5'd1 : next_word_q;
    end
  end

  // READ CHOICE
  logic [1:0]       want;
  logic [1:0][6:0]  row_base;
  logic [1:0][7:0]  row_address;
  logic             request_q;
  logic             request_row_q;
  logic             flight_q;
  logic             flight_row_q;
  logic             choice;
  logic             taken;

  assign choice = ~want[0];
  assign taken = request_q & grant & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      flight_q <= 1'b0;
    end else begin
      request_q <= (|want) & ~flush & ~(request_q & grant);
      flight_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    request_row_q <= choice;
    req_addr <= choice ? row_address[1] : row_address[0];
    flight_row_q <= request_row_q;
  end

  assign req = request_q;

  // GRID ROWS
  logic [1:0][17:0] point;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [1:0] slot;

    assign slot = first_slot + 2'(row);

    always_comb begin
      case (slot)
        2'd0:    row_base[row] = 7'd0;
        2'd1:    row_base[row] = 7'd23;
        2'd2:    row_base[row] = 7'd46;
        default: row_base[row] = 7'd69;
      endcase
    end

    assign row_address[row] = {1'b0, row_base[row]} + {3'd0, next_word_q};

    // A fetched word always holds the next column, because columns are
    // taken in order and a word is only fetched for the next column.
    logic         capture;
    logic         word_clock;
    logic         word_valid_q;
    logic [4:0]   word_index_q;
    logic [125:0] word_q;

    assign capture = flight_q & (flight_row_q == 1'(row));

    kmc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_index_q <= next_word_q;
      word_q <= rdata[125:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid_q <= 1'b0;
      end else begin
        word_valid_q <= ~flush & (word_valid_q | capture);
      end
    end

    assign present[row] = word_valid_q & (word_index_q == next_word_q);
    assign want[row] = active[row] & more & ~present[row] & ~capture
                     & (next_word_q < ready_words[row]);

    always_comb begin
      point[row] = '0;
      for (int lane = 0; lane < 7; lane++) begin
        point[row] = point[row] | ({18{offset_hot_q[lane]}} & word_q[18 * lane +: 18]);
      end
    end
  end

  // COLUMN BLEND
  // The lower row counts with weight wy, so at wy = 0 it is neither read nor
  // waited for. (4 - wy) P + wy Q is formed as 2 S1 + S0 + P, where Si is Q
  // if bit i of wy is set and P otherwise.
  logic [21:0] column;
  logic [17:0] high;
  logic [17:0] low;

  assign high = wy[1] ? point[1] : point[0];
  assign low = wy[0] ? point[1] : point[0];
  assign column[11:0] = 12'(quick_add3(32'($signed({high[9:0], 1'b0})), 32'($signed(low[9:0])),
                                      32'($signed(point[0][9:0]))));
  assign column[20:12] = 9'(quick_add3(32'($signed({high[16:10], 1'b0})), 32'($signed(low[16:10])),
                                       32'($signed(point[0][16:10]))));
  assign column[21] = point[0][17] | (active[1] & point[1][17]);

  // COLUMN PAIR
  logic left_clock;
  logic right_clock;
  logic load_left;
  logic load_right;

  assign load_left = load & ~left_valid;
  assign load_right = load & left_valid;

  kmc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (advance | load_left),
    .test_enable (scan_en),
    .gated_clock (left_clock)
  );

  kmc_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (load_right),
    .test_enable (scan_en),
    .gated_clock (right_clock)
  );

  always_ff @(posedge left_clock) begin
    column_left <= advance ? column_right : column;
  end

  always_ff @(posedge right_clock) begin
    column_right <= column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      left_valid <= 1'b0;
      right_valid <= 1'b0;
    end else if (advance) begin
      left_valid <= right_valid;
      right_valid <= 1'b0;
    end else begin
      left_valid <= left_valid | load_left;
      right_valid <= right_valid | load_right;
    end
  end

endmodule
