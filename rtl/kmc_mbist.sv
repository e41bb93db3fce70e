// Memory BIST of the 22 SRAMs: four March C- controllers and the combined result.
module kmc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  output logic        active,
  output logic        done,
  output logic        fail,
  output logic [4:0]  fail_id,

  // BAND GROUP
  output logic        band_bist_select,
  output logic        band_bist_ce,
  output logic        band_bist_we,
  output logic [7:0]  band_bist_addr,
  output logic        band_bist_data,
  input  logic [11:0] band_bist_error,

  // LEVEL GROUP
  output logic        level_bist_select,
  output logic        level_bist_ce,
  output logic        level_bist_we,
  output logic [10:0] level_bist_addr,
  output logic        level_bist_data,
  input  logic [3:0]  level_bist_error,

  // GRID FLOW GROUP
  output logic        gridflow_bist_select,
  output logic        gridflow_bist_ce,
  output logic        gridflow_bist_we,
  output logic [7:0]  gridflow_bist_addr,
  output logic        gridflow_bist_data,
  input  logic [2:0]  gridflow_bist_error,

  // WARPED TAPS GROUP
  output logic        wtap_bist_select,
  output logic        wtap_bist_ce,
  output logic        wtap_bist_we,
  output logic [7:0]  wtap_bist_addr,
  output logic        wtap_bist_data,
  input  logic [2:0]  wtap_bist_error
);

  localparam int MACROS = 22;

  logic              band_done;
  logic              level_done;
  logic              gridflow_done;
  logic              wtap_done;
  logic [MACROS-1:0] failures;   // bit i is the macro of BIST index i

  // CONTROLLERS
  kmc_mbist_controller #(
    .ADDR_W (8),
    .MACROS (12)
  ) u_band (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .done        (band_done),
    .fail        (failures[11:0]),
    .bist_select (band_bist_select),
    .bist_ce     (band_bist_ce),
    .bist_we     (band_bist_we),
    .bist_addr   (band_bist_addr),
    .bist_data   (band_bist_data),
    .bist_error  (band_bist_error)
  );

  kmc_mbist_controller #(
    .ADDR_W (11),
    .MACROS (4)
  ) u_level (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .done        (level_done),
    .fail        (failures[15:12]),
    .bist_select (level_bist_select),
    .bist_ce     (level_bist_ce),
    .bist_we     (level_bist_we),
    .bist_addr   (level_bist_addr),
    .bist_data   (level_bist_data),
    .bist_error  (level_bist_error)
  );

  kmc_mbist_controller #(
    .ADDR_W (8),
    .MACROS (3)
  ) u_gridflow (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .done        (gridflow_done),
    .fail        (failures[18:16]),
    .bist_select (gridflow_bist_select),
    .bist_ce     (gridflow_bist_ce),
    .bist_we     (gridflow_bist_we),
    .bist_addr   (gridflow_bist_addr),
    .bist_data   (gridflow_bist_data),
    .bist_error  (gridflow_bist_error)
  );

  kmc_mbist_controller #(
    .ADDR_W (8),
    .MACROS (3)
  ) u_wtap (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .done        (wtap_done),
    .fail        (failures[21:19]),
    .bist_select (wtap_bist_select),
    .bist_ce     (wtap_bist_ce),
    .bist_we     (wtap_bist_we),
    .bist_addr   (wtap_bist_addr),
    .bist_data   (wtap_bist_data),
    .bist_error  (wtap_bist_error)
  );

  // RESULT
  logic       all_done;
  logic [4:0] first_failure;

  assign all_done = band_done & level_done & gridflow_done & wtap_done;

  always_comb begin
    first_failure = '0;
    for (int index = MACROS - 1; index >= 0; index--) begin
      if (failures[index]) begin
        first_failure = 5'(index);
      end
    end
  end

  // The controllers hold done and fail until reset, so the result registers
  // follow them and need no capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_id <= '0;
    end else begin
      active <= active ? ~all_done : (start & ~done);
      done <= all_done;
      fail <= all_done & (|failures);
      fail_id <= all_done ? first_failure : '0;
    end
  end

endmodule
