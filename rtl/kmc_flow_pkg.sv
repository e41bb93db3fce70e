// Types and helper functions of the flow engines.
package kmc_flow_pkg;

  // FLOW
  typedef struct packed {
    logic signed [9:0] u;   // 1/16 pixel of its level
    logic signed [6:0] v;
  } flow_t;

  // POINT PARAMETERS
  typedef struct packed {
    logic              weak_point;
    logic [3:0]        shift;      // n
    logic [10:0]       hxx;
    logic [10:0]       hyy;
    logic signed [11:0] hxy;
    logic [13:0]       recip;      // r
    logic signed [4:0] exponent;   // e
  } point_params_t;

  // One row of the template and gradients, five points.
  typedef struct packed {
    logic [4:0][12:0] template_px;
    logic [4:0][9:0]  gradient_x;
    logic [4:0][9:0]  gradient_y;
  } window_row_t;

  // Flow bounds by level (0, 1, 2).
  function automatic logic [8:0] bound_u(input logic [1:0] level);
    case (level)
      2'd0:    bound_u = 9'd256;
      2'd1:    bound_u = 9'd128;
      default: bound_u = 9'd64;
    endcase
  endfunction

  function automatic logic [5:0] bound_v(input logic [1:0] level);
    case (level)
      2'd0:    bound_v = 6'd32;
      2'd1:    bound_v = 6'd16;
      default: bound_v = 6'd8;
    endcase
  endfunction

  // Bit length of a non-negative value, bitlen(0) = 0.
  function automatic logic [4:0] bit_length(input logic [23:0] value);
    bit_length = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (value[b]) begin
        bit_length = 5'(b + 1);
      end
    end
  endfunction

  // Ring slot (slot + offset) mod 12 for slot 0..11 and offset -12..19.
  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic signed [5:0] offset);
    logic signed [6:0] sum;
    sum = $signed({3'b000, slot}) + 7'(offset);
    if (sum < 7'sd0) begin
      slot_add = 4'(sum + 7'sd12);
    end else if (sum >= 7'sd24) begin
      slot_add = 4'(sum - 7'sd24);
    end else if (sum >= 7'sd12) begin
      slot_add = 4'(sum - 7'sd12);
    end else begin
      slot_add = sum[3:0];
    end
  endfunction

  // Row offset inside a frame (0..511) mod 12.
  function automatic logic [3:0] mod12(input logic [8:0] value);
    mod12 = 4'(value % 9'd12);
  endfunction

  // Band column: word and pixel of x_word * 10 + x_pixel + offset, clamped to 0..10 * words - 1.
  typedef struct packed {
    logic [5:0] word;
    logic [3:0] pixel;
  } band_column_t;

  function automatic band_column_t band_column(input logic [5:0] x_word, input logic [3:0] x_pixel,
                                               input logic signed [5:0] offset, input logic [6:0] words);
    logic signed [6:0] inside_word;
    logic signed [2:0] carry;
    logic signed [7:0] word;
    inside_word = $signed({3'b000, x_pixel}) + 7'(offset);
    if (inside_word < -7'sd10) begin
      carry = -3'sd2;
    end else if (inside_word < 7'sd0) begin
      carry = -3'sd1;
    end else if (inside_word < 7'sd10) begin
      carry = 3'sd0;
    end else if (inside_word < 7'sd20) begin
      carry = 3'sd1;
    end else begin
      carry = 3'sd2;
    end
    word = $signed({2'b00, x_word}) + 8'(carry);
    if (word < 8'sd0) begin
      band_column.word = 6'd0;
      band_column.pixel = 4'd0;
    end else if (word >= $signed({1'b0, words})) begin
      band_column.word = 6'(words - 7'd1);
      band_column.pixel = 4'd9;
    end else begin
      band_column.word = word[5:0];
      band_column.pixel = 4'(inside_word - 7'(carry) * 7'sd10);
    end
  endfunction

  // Level column: word and pixel of x_word * 3 + x_pixel + offset, clamped to 0..last.
  typedef struct packed {
    logic [6:0] word;
    logic [1:0] pixel;
  } level_column_t;

  function automatic level_column_t level_column(input logic [6:0] x_word, input logic [1:0] x_pixel,
                                                 input logic signed [4:0] offset,
                                                 input level_column_t last);
    logic signed [5:0] inside_word;
    logic signed [3:0] carry;
    logic signed [8:0] word;
    logic [1:0]        pixel;
    inside_word = $signed({4'b0000, x_pixel}) + 6'(offset);
    if (inside_word < -6'sd9) begin
      carry = -4'sd4;
    end else if (inside_word < -6'sd6) begin
      carry = -4'sd3;
    end else if (inside_word < -6'sd3) begin
      carry = -4'sd2;
    end else if (inside_word < 6'sd0) begin
      carry = -4'sd1;
    end else if (inside_word < 6'sd3) begin
      carry = 4'sd0;
    end else if (inside_word < 6'sd6) begin
      carry = 4'sd1;
    end else if (inside_word < 6'sd9) begin
      carry = 4'sd2;
    end else if (inside_word < 6'sd12) begin
      carry = 4'sd3;
    end else begin
      carry = 4'sd4;
    end
    word = $signed({2'b00, x_word}) + 9'(carry);
    pixel = 2'(inside_word - 6'(carry) * 6'sd3);
    if (word < 9'sd0) begin
      level_column.word = 7'd0;
      level_column.pixel = 2'd0;
    end else if ((word > $signed({2'b00, last.word}))
                 || ((word == $signed({2'b00, last.word})) && (pixel > last.pixel))) begin
      level_column = last;
    end else begin
      level_column.word = word[6:0];
      level_column.pixel = pixel;
    end
  endfunction

  // Macro (slot mod 3) and quarter (slot div 3) of a band ring slot.
  function automatic logic [1:0] slot_macro(input logic [3:0] slot);
    case (slot)
      4'd0, 4'd3, 4'd6, 4'd9:  slot_macro = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: slot_macro = 2'd1;
      default:                 slot_macro = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] slot_quarter(input logic [3:0] slot);
    slot_quarter = (slot < 4'd3) ? 2'd0 : (slot < 4'd6) ? 2'd1 : (slot < 4'd9) ? 2'd2 : 2'd3;
  endfunction

  // Level column x + step for a step of 4 or 8 columns, in 3-pixel words.
  function automatic level_column_t level_step(input level_column_t column, input logic [3:0] step);
    logic [2:0] pixel;
    pixel = 3'(column.pixel) + 3'(step % 4'd3);
    level_step.word = column.word + 7'(step / 4'd3) + 7'(pixel >= 3'd3);
    level_step.pixel = (pixel >= 3'd3) ? 2'(pixel - 3'd3) : pixel[1:0];
  endfunction

  // x div 7 for x < 256.
  function automatic logic [5:0] div7(input logic [7:0] value);
    logic [21:0] product;
    product = value * 14'd9363;
    div7 = product[21:16];
  endfunction

  // x div 10 for x < 700.
  function automatic logic [5:0] div10(input logic [9:0] value);
    logic [17:0] product;
    product = value * 8'd205;
    div10 = product[16:11];
  endfunction

  // Frame sizes from the width (a multiple of 40) and height (a multiple of 16).
  typedef struct packed {
    logic [6:0] band_words;     // W / 10
    logic [7:0] points0;        // N0 = W / 4
    logic [6:0] points1;        // N1 = W / 8
    logic [5:0] points2;        // N2 = ceil(W / 16)
    logic [6:0] rows0;          // M0 = H / 4
    logic [5:0] rows1;          // M1 = H / 8
    logic [4:0] rows2;          // M2 = H / 16
  } frame_sizes_t;

  function automatic frame_sizes_t frame_sizes(input logic [9:0] width, input logic [8:0] height);
    logic [17:0] product;
    logic [4:0]  forties;
    product = width * 8'd205;
    forties = product[17:13];
    frame_sizes.band_words = 7'({forties, 2'b00});
    frame_sizes.points0 = 8'(forties * 4'd10);
    frame_sizes.points1 = 7'(forties * 3'd5);
    frame_sizes.points2 = 6'((forties * 3'd5 + 7'd1) >> 1);
    frame_sizes.rows0 = height[8:2];
    frame_sizes.rows1 = height[8:3];
    frame_sizes.rows2 = height[8:4];
  endfunction

  // Reference window of one grid point.
  typedef struct packed {
    logic          level_source;   // from the s1 level macro instead of the band
    logic          level2;         // level-2 ring of the level macro
    logic [1:0]    buffer;
    logic          top;            // grid row 0, rows above the frame clamp to row 0
    logic [3:0]    slot_y;         // ring slot of row Y (band and level 1 mod 12, level 2 mod 8)
    logic [6:0]    x_word;         // X div 10 in the band, X div 3 in a level
    logic [3:0]    x_pixel;        // X mod 10 in the band, X mod 3 in a level
    logic [6:0]    words;          // band words of a row
    level_column_t last;           // last column of a level row
  } reference_request_t;

  // Level-0 batch, as the schedule gives it to every engine.
  typedef struct packed {
    logic          top;            // grid row 0
    logic          bottom;         // last grid row
    logic [3:0]    slot_y;         // band ring slot of row Y
    logic [6:0]    words;          // band words of a row
    logic [7:0]    p_first;        // first point of the batch in the engine's row
    logic [1:0]    phase;          // 4b mod 3
    logic [7:0]    points;         // points of the engine in a row
    logic [3:0]    q_first;        // running point index of p_first
  } batch_t;

  // Point of the level-0 sequence of an engine.
  typedef struct packed {
    logic [15:0]   frame;
    logic [15:0]   base_row;       // running band row of the frame's row 0
    logic [3:0]    base_slot;      // its band ring slot
    logic [6:0]    gy;
    logic [7:0]    p;
    logic [3:0]    q;
  } point_position_t;

  // Final flow of one grid point and moving subframe.
  typedef struct packed {
    logic [1:0]    level;
    logic [7:0]    gx;
    logic [1:0]    k;
    flow_t         flow;
    logic          flag;
  } final_flow_t;

  // Level-1 or level-2 grid row for engine 0.
  typedef struct packed {
    logic          level2;
    logic          top;            // grid row 0
    logic [3:0]    slot_y;         // ring slot of row Y (level 1 mod 12, level 2 mod 8)
    logic [6:0]    points;         // grid points of the row
    level_column_t last;           // last column of the level
    logic          start_read;     // the coarser row exists in this frame
    logic [7:0]    start_base;     // grid-flow address of the coarser row
  } level_row_t;

endpackage
