// Kawarau-MC motion-artifact corrector, top level.
module kawarau_mc
  import kmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic        in_config,
  input  logic        in_sof,

  // OUTPUT STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_sof,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [4:0]  mbist_fail_id
);

  // FRAMES AND CONTROL
  row_t         frames_started;
  row_t         frames_out;
  frame_t [3:0] frame_table;
  logic         out_empty;
  logic         aligner_idle;
  logic         hold_after_frame;
  logic         test_start;
  logic         output_hold;

  // BAND
  logic [11:0]                  band_ce;
  logic [11:0]                  band_we;
  logic [11:0][7:0]             band_addr;
  logic [11:0][255:0]           band_wdata;
  logic [11:0][255:0]           band_rdata;
  row_t                         band_wr_row;
  logic [5:0]                   band_wr_words;
  row_t                         eng_band_need;
  logic [5:0]                   eng_band_words;
  row_t                         wrp_band_need;
  logic [5:0]                   wrp_band_words;
  row_t                         pyr_band_need;
  logic [ENGINES-1:0][2:0]      eng_band_valid;
  logic [ENGINES-1:0][2:0][1:0] eng_band_group;
  logic [ENGINES-1:0][2:0][7:0] eng_band_addr;
  logic [3:0]                   aln_wr_req;
  logic [3:0][1:0]              aln_wr_macro;
  logic [3:0][7:0]              aln_wr_addr;
  logic [3:0][255:0]            aln_wr_data;
  logic [3:0]                   aln_wr_grant;
  logic [5:0]                   wrp_band_req;
  logic [5:0][3:0]              wrp_band_macro;
  logic [5:0][7:0]              wrp_band_addr;
  logic [5:0]                   wrp_band_grant;
  logic [3:0]                   pyr_band_req;
  logic [3:0][1:0]              pyr_band_macro;
  logic [3:0][7:0]              pyr_band_addr;
  logic [3:0]                   pyr_band_grant;

  // LEVEL
  logic [3:0]        level_ce;
  logic [3:0]        level_we;
  logic [3:0][10:0]  level_addr;
  logic [3:0][38:0]  level_wdata;
  logic [3:0][38:0]  level_rdata;
  logic [3:0]        lvl_rd_valid;
  logic [3:0][10:0]  lvl_rd_addr;
  row_t              l1_done_rows;
  row_t              l2_done_rows;
  row_t              eng_l1_need;
  row_t              eng_l2_need;

  // GRID FLOW
  logic [2:0]        gf_ce;
  logic [2:0]        gf_we;
  logic [2:0][7:0]   gf_addr;
  logic [2:0][127:0] gf_wdata;
  logic [2:0][127:0] gf_func_rdata;
  logic [2:0][127:0] gf_rdata;
  logic [2:0]        wrp_gf_req;
  logic [2:0][7:0]   wrp_gf_addr;
  logic [2:0]        wrp_gf_grant;
  row_t              g0_wr_row;
  logic [4:0]        g0_wr_words;
  row_t              wrp_g0_need;

  // WARPED TAPS
  logic [2:0]        wtap_ce;
  logic [2:0]        wtap_we;
  logic [2:0][7:0]   wtap_addr;
  logic [2:0][255:0] wtap_wdata;
  logic [2:0][255:0] wtap_rdata;

  // MEMORY TEST
  logic              band_bist_select;
  logic              band_bist_ce;
  logic              band_bist_we;
  logic [7:0]        band_bist_addr;
  logic              band_bist_data;
  logic [11:0]       band_bist_error;
  logic              level_bist_select;
  logic              level_bist_ce;
  logic              level_bist_we;
  logic [10:0]       level_bist_addr;
  logic              level_bist_data;
  logic [3:0]        level_bist_error;
  logic              gridflow_bist_select;
  logic              gridflow_bist_ce;
  logic              gridflow_bist_we;
  logic [7:0]        gridflow_bist_addr;
  logic              gridflow_bist_data;
  logic [2:0]        gridflow_bist_error;
  logic              wtap_bist_select;
  logic              wtap_bist_ce;
  logic              wtap_bist_we;
  logic [7:0]        wtap_bist_addr;
  logic              wtap_bist_data;
  logic [2:0]        wtap_bist_error;

  // RESET
  // rst_n is registered once and every unit takes the register, so the port,
  // which arrives late in the cycle, reaches one flop and not the reset logic
  // of the whole block. The units therefore reset one edge after the port.
  // The ports that must be low in the cycle after a reset edge leave through
  // an AND with the register.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  logic       aligner_ready;
  logic       warp_out_valid;
  logic       warp_out_sof;
  logic       test_done;
  logic       test_fail;
  logic [4:0] test_fail_id;

  assign in_ready = aligner_ready & reset_q;
  assign out_valid = warp_out_valid & reset_q;
  assign out_sof = warp_out_sof & reset_q;
  assign mbist_done = test_done & reset_q;
  assign mbist_fail = test_fail & reset_q;
  assign mbist_fail_id = test_fail_id & {5{reset_q}};

  // CONTROL
  kmc_control u_control (
    .clk              (clk),
    .rst_n            (reset_q),
    .mbist_start      (mbist_start),
    .hold_after_frame (hold_after_frame),
    .test_start       (test_start),
    .output_hold      (output_hold),
    .frames_started   (frames_started),
    .frames_out       (frames_out),
    .out_empty        (out_empty),
    .aligner_idle     (aligner_idle)
  );

  // INPUT SIDE
  kmc_aligner u_aligner (
    .clk              (clk),
    .rst_n            (reset_q),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (aligner_ready),
    .in_data          (in_data),
    .in_config        (in_config),
    .in_sof           (in_sof),
    .hold_after_frame (hold_after_frame),
    .idle             (aligner_idle),
    .frames_out       (frames_out),
    .frames_started   (frames_started),
    .frame_table      (frame_table),
    .aln_wr_req       (aln_wr_req),
    .aln_wr_macro     (aln_wr_macro),
    .aln_wr_addr      (aln_wr_addr),
    .aln_wr_data      (aln_wr_data),
    .aln_wr_grant     (aln_wr_grant),
    .band_wr_row      (band_wr_row),
    .band_wr_words    (band_wr_words),
    .eng_band_need    (eng_band_need),
    .eng_band_words   (eng_band_words),
    .wrp_band_need    (wrp_band_need),
    .wrp_band_words   (wrp_band_words),
    .pyr_band_need    (pyr_band_need)
  );

  kmc_band_arbiter u_band_arbiter (
    .clk            (clk),
    .rst_n          (reset_q),
    .eng_band_valid (eng_band_valid),
    .eng_band_group (eng_band_group),
    .eng_band_addr  (eng_band_addr),
    .aln_wr_req     (aln_wr_req),
    .aln_wr_macro   (aln_wr_macro),
    .aln_wr_addr    (aln_wr_addr),
    .aln_wr_data    (aln_wr_data),
    .aln_wr_grant   (aln_wr_grant),
    .wrp_band_req   (wrp_band_req),
    .wrp_band_macro (wrp_band_macro),
    .wrp_band_addr  (wrp_band_addr),
    .wrp_band_grant (wrp_band_grant),
    .pyr_band_req   (pyr_band_req),
    .pyr_band_macro (pyr_band_macro),
    .pyr_band_addr  (pyr_band_addr),
    .pyr_band_grant (pyr_band_grant),
    .band_ce        (band_ce),
    .band_we        (band_we),
    .band_addr      (band_addr),
    .band_wdata     (band_wdata)
  );

  kmc_pyramid u_pyramid (
    .clk            (clk),
    .rst_n          (reset_q),
    .scan_en        (scan_en),
    .frames_started (frames_started),
    .frame_table    (frame_table),
    .band_wr_row    (band_wr_row),
    .band_wr_words  (band_wr_words),
    .pyr_band_req   (pyr_band_req),
    .pyr_band_macro (pyr_band_macro),
    .pyr_band_addr  (pyr_band_addr),
    .pyr_band_grant (pyr_band_grant),
    .band_rdata     (band_rdata),
    .pyr_band_need  (pyr_band_need),
    .lvl_rd_valid   (lvl_rd_valid),
    .lvl_rd_addr    (lvl_rd_addr),
    .eng_l1_need    (eng_l1_need),
    .eng_l2_need    (eng_l2_need),
    .l1_done_rows   (l1_done_rows),
    .l2_done_rows   (l2_done_rows),
    .level_ce       (level_ce),
    .level_we       (level_we),
    .level_addr     (level_addr),
    .level_wdata    (level_wdata),
    .level_rdata    (level_rdata)
  );

  // FLOW ENGINES
  kmc_flow_cluster u_flow (
    .clk            (clk),
    .rst_n          (reset_q),
    .scan_en        (scan_en),
    .frame_table    (frame_table),
    .frames_started (frames_started),
    .eng_band_valid (eng_band_valid),
    .eng_band_group (eng_band_group),
    .eng_band_addr  (eng_band_addr),
    .band_rdata     (band_rdata),
    .band_wr_row    (band_wr_row),
    .band_wr_words  (band_wr_words),
    .eng_band_need  (eng_band_need),
    .eng_band_words (eng_band_words),
    .lvl_rd_valid   (lvl_rd_valid),
    .lvl_rd_addr    (lvl_rd_addr),
    .level_rdata    (level_rdata),
    .l1_done_rows   (l1_done_rows),
    .l2_done_rows   (l2_done_rows),
    .eng_l1_need    (eng_l1_need),
    .eng_l2_need    (eng_l2_need),
    .wrp_gf_req     (wrp_gf_req),
    .wrp_gf_addr    (wrp_gf_addr),
    .wrp_gf_grant   (wrp_gf_grant),
    .gf_rdata       (gf_rdata),
    .g0_wr_row      (g0_wr_row),
    .g0_wr_words    (g0_wr_words),
    .wrp_g0_need    (wrp_g0_need),
    .gf_ce          (gf_ce),
    .gf_we          (gf_we),
    .gf_addr        (gf_addr),
    .gf_wdata       (gf_wdata),
    .gf_func_rdata  (gf_func_rdata)
  );

  // OUTPUT SIDE
  kmc_warp_cluster u_warp (
    .clk            (clk),
    .rst_n          (reset_q),
    .scan_en        (scan_en),
    .frame_table    (frame_table),
    .frames_started (frames_started),
    .wrp_band_req   (wrp_band_req),
    .wrp_band_macro (wrp_band_macro),
    .wrp_band_addr  (wrp_band_addr),
    .wrp_band_grant (wrp_band_grant),
    .band_rdata     (band_rdata),
    .band_wr_row    (band_wr_row),
    .band_wr_words  ({1'b0, band_wr_words}),
    .wrp_band_need  (wrp_band_need),
    .wrp_band_words (wrp_band_words),
    .wrp_gf_req     (wrp_gf_req),
    .wrp_gf_addr    (wrp_gf_addr),
    .wrp_gf_grant   (wrp_gf_grant),
    .gf_rdata       (gf_rdata),
    .g0_wr_row      (g0_wr_row),
    .g0_wr_words    (g0_wr_words),
    .wrp_g0_need    (wrp_g0_need),
    .wtap_ce        (wtap_ce),
    .wtap_we        (wtap_we),
    .wtap_addr      (wtap_addr),
    .wtap_wdata     (wtap_wdata),
    .wtap_rdata     (wtap_rdata),
    .out_valid      (warp_out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sof        (warp_out_sof),
    .out_hold       (output_hold),
    .frames_out     (frames_out),
    .out_empty      (out_empty)
  );

  // MEMORY TEST
  kmc_mbist u_mbist (
    .clk                  (clk),
    .rst_n                (reset_q),
    .test_enable          (scan_en),
    .start                (test_start),
    .active               (),
    .done                 (test_done),
    .fail                 (test_fail),
    .fail_id              (test_fail_id),
    .band_bist_select     (band_bist_select),
    .band_bist_ce         (band_bist_ce),
    .band_bist_we         (band_bist_we),
    .band_bist_addr       (band_bist_addr),
    .band_bist_data       (band_bist_data),
    .band_bist_error      (band_bist_error),
    .level_bist_select    (level_bist_select),
    .level_bist_ce        (level_bist_ce),
    .level_bist_we        (level_bist_we),
    .level_bist_addr      (level_bist_addr),
    .level_bist_data      (level_bist_data),
    .level_bist_error     (level_bist_error),
    .gridflow_bist_select (gridflow_bist_select),
    .gridflow_bist_ce     (gridflow_bist_ce),
    .gridflow_bist_we     (gridflow_bist_we),
    .gridflow_bist_addr   (gridflow_bist_addr),
    .gridflow_bist_data   (gridflow_bist_data),
    .gridflow_bist_error  (gridflow_bist_error),
    .wtap_bist_select     (wtap_bist_select),
    .wtap_bist_ce         (wtap_bist_ce),
    .wtap_bist_we         (wtap_bist_we),
    .wtap_bist_addr       (wtap_bist_addr),
    .wtap_bist_data       (wtap_bist_data),
    .wtap_bist_error      (wtap_bist_error)
  );

  // BAND MACROS
  for (genvar index = 0; index < BAND_MACROS; index++) begin : g_band
    kmc_mbist_collar #(
      .ADDR_W (BAND_ADDR_W),
      .WIDTH  (BAND_WIDTH)
    ) u_collar (
      .clk         (clk),
      .rst_n       (reset_q),
      .test_enable (scan_en),
      .func_ce     (band_ce[index]),
      .func_we     (band_we[index]),
      .func_addr   (band_addr[index]),
      .func_wdata  (band_wdata[index]),
      .func_rdata  (band_rdata[index]),
      .bist_select (band_bist_select),
      .bist_ce     (band_bist_ce),
      .bist_we     (band_bist_we),
      .bist_addr   (band_bist_addr),
      .bist_data   (band_bist_data),
      .bist_error  (band_bist_error[index])
    );
  end

  // LEVEL MACROS
  for (genvar index = 0; index < LEVEL_MACROS; index++) begin : g_level
    kmc_mbist_collar #(
      .ADDR_W (LEVEL_ADDR_W),
      .WIDTH  (LEVEL_WIDTH)
    ) u_collar (
      .clk         (clk),
      .rst_n       (reset_q),
      .test_enable (scan_en),
      .func_ce     (level_ce[index]),
      .func_we     (level_we[index]),
      .func_addr   (level_addr[index]),
      .func_wdata  (level_wdata[index]),
      .func_rdata  (level_rdata[index]),
      .bist_select (level_bist_select),
      .bist_ce     (level_bist_ce),
      .bist_we     (level_bist_we),
      .bist_addr   (level_bist_addr),
      .bist_data   (level_bist_data),
      .bist_error  (level_bist_error[index])
    );
  end

  // GRID-FLOW MACROS
  for (genvar index = 0; index < GRID_MACROS; index++) begin : g_gridflow
    kmc_mbist_collar #(
      .ADDR_W (GRID_ADDR_W),
      .WIDTH  (GRID_WIDTH)
    ) u_collar (
      .clk         (clk),
      .rst_n       (reset_q),
      .test_enable (scan_en),
      .func_ce     (gf_ce[index]),
      .func_we     (gf_we[index]),
      .func_addr   (gf_addr[index]),
      .func_wdata  (gf_wdata[index]),
      .func_rdata  (gf_func_rdata[index]),
      .bist_select (gridflow_bist_select),
      .bist_ce     (gridflow_bist_ce),
      .bist_we     (gridflow_bist_we),
      .bist_addr   (gridflow_bist_addr),
      .bist_data   (gridflow_bist_data),
      .bist_error  (gridflow_bist_error[index])
    );
  end

  // WARPED-TAP MACROS
  for (genvar index = 0; index < WTAP_MACROS; index++) begin : g_wtap
    kmc_mbist_collar #(
      .ADDR_W (WTAP_ADDR_W),
      .WIDTH  (WTAP_WIDTH)
    ) u_collar (
      .clk         (clk),
      .rst_n       (reset_q),
      .test_enable (scan_en),
      .func_ce     (wtap_ce[index]),
      .func_we     (wtap_we[index]),
      .func_addr   (wtap_addr[index]),
      .func_wdata  (wtap_wdata[index]),
      .func_rdata  (wtap_rdata[index]),
      .bist_select (wtap_bist_select),
      .bist_ce     (wtap_bist_ce),
      .bist_we     (wtap_bist_we),
      .bist_addr   (wtap_bist_addr),
      .bist_data   (wtap_bist_data),
      .bist_error  (wtap_bist_error[index])
    );
  end

  // SCAN
  // The chains are stitched in the flow, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
