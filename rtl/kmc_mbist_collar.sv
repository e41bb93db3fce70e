// Memory test collar that gives one SRAM to the functional side or to its BIST controller.
module kmc_mbist_collar #(
  parameter int ADDR_W = 8,
  parameter int WIDTH  = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // FUNCTIONAL SIDE
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic [WIDTH-1:0]  func_wdata,
  output logic [WIDTH-1:0]  func_rdata,

  // TEST SIDE
  input  logic              bist_select,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic              bist_data,   // write data, or expected data of a read
  output logic              bist_error
);

  // SELECT
  logic select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= bist_select;
    end
  end

  // TEST REGISTERS
  // The gate opens on the incoming select, one cycle ahead of select_q, so the
  // first access of the test is not lost.
  logic gated_clock;

  kmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (bist_select | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  logic              ce_q;
  logic              we_q;
  logic [ADDR_W-1:0] addr_q;
  logic              data_q;
  logic              compare_q;   // a test read is on rd_out
  logic              expect_q;
  logic [WIDTH-1:0]  macro_rdata;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      compare_q <= 1'b0;
      bist_error <= 1'b0;
    end else begin
      ce_q <= bist_ce;
      compare_q <= ce_q & ~we_q;
      bist_error <= compare_q & (|(macro_rdata ^ {WIDTH{expect_q}}));
    end
  end

  always_ff @(posedge gated_clock) begin
    we_q <= bist_we;
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= data_q;
  end

  // MACRO PORTS
  logic              macro_ce;
  logic              macro_we;
  logic [ADDR_W-1:0] macro_addr;
  logic [WIDTH-1:0]  macro_wdata;

  assign macro_ce = select_q ? ce_q : func_ce;
  assign macro_we = select_q ? we_q : func_we;
  assign macro_addr = select_q ? addr_q : func_addr;
  assign macro_wdata = select_q ? {WIDTH{data_q}} : func_wdata;
  assign func_rdata = macro_rdata;

  // WRAPPER BY SHAPE
  if (ADDR_W == 11 && WIDTH == 39) begin : g_sram
    kmc_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else if (ADDR_W == 8 && WIDTH == 128) begin : g_sram
    kmc_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end else begin : g_sram
    kmc_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end

endmodule
