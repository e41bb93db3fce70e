// March C- controller that tests one group of equal SRAMs in parallel.
module kmc_mbist_controller #(
  parameter int ADDR_W = 8,
  parameter int MACROS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              start,
  output logic              done,
  output logic [MACROS-1:0] fail,

  // TEST BUS
  output logic              bist_select,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [ADDR_W-1:0] bist_addr,
  output logic              bist_data,
  input  logic [MACROS-1:0] bist_error
);

  // March elements in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_W-1:0] TOP_ADDR = '1;

  // A read reaches fail four cycles after it leaves the bus: collar input
  // register, macro, collar compare register, fail register.
  localparam int DRAIN = 3;

  logic             running;
  logic [2:0]       element;
  logic             second;      // second operation of a two-operation element
  logic [DRAIN-1:0] drain;

  // CLOCK GATE
  logic gated_clock;

  kmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | running | (|drain) | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // SEQUENCE
  logic              two_ops;
  logic              down;
  logic              element_end;
  logic              turn;
  logic              last_access;
  logic [2:0]        element_next;
  logic              second_next;
  logic [ADDR_W-1:0] addr_next;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_end = down ? (bist_addr == '0) : (bist_addr == TOP_ADDR);
  assign turn = (element == 3'd2) || (element == 3'd4);
  assign last_access = running && (element == LAST_ELEMENT) && element_end;

  // The address wraps from the top of an up element to the bottom of the next
  // one, and holds only where the direction turns.
  always_comb begin
    element_next = element;
    second_next = 1'b0;
    addr_next = bist_addr;
    if (two_ops && !second) begin
      second_next = 1'b1;
    end else begin
      if (element_end) begin
        element_next = element + 3'd1;
      end
      if (!(element_end && turn)) begin
        addr_next = down ? bist_addr - 1'b1 : bist_addr + 1'b1;
      end
    end
  end

  // The first operation of an element reads the data that the element before
  // it wrote, and the second writes its complement.
  function automatic logic write_of(logic [2:0] index, logic is_second);
    return (index == 3'd0) || is_second;
  endfunction

  function automatic logic data_of(logic [2:0] index, logic is_second);
    if ((index == 3'd0) || (index == LAST_ELEMENT)) begin
      return 1'b0;
    end
    return is_second ^ ~index[0];
  endfunction

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      bist_select <= 1'b0;
    end else if (start && !bist_select) begin
      running <= 1'b1;
      bist_select <= 1'b1;
    end else if (last_access) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (start && !bist_select) begin
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= '0;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
    end else if (running) begin
      element <= element_next;
      second <= second_next;
      bist_addr <= addr_next;
      bist_we <= write_of(element_next, second_next);
      bist_data <= data_of(element_next, second_next);
    end
  end

  assign bist_ce = running;

  // RESULT
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      drain <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      drain <= {drain[DRAIN-2:0], last_access};
      done <= done | drain[DRAIN-1];
      fail <= fail | bist_error;
    end
  end

endmodule
