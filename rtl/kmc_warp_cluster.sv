// Output side of Kawarau-MC: tap warper, warped-tap buffer, demodulator and output stage.
module kmc_warp_cluster
  import kmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FRAMES
  input  frame_t [3:0]          frame_table,
  input  row_t                  frames_started,

  // BAND READS
  output logic [5:0]            wrp_band_req,
  output logic [5:0][3:0]       wrp_band_macro,
  output logic [5:0][7:0]       wrp_band_addr,
  input  logic [5:0]            wrp_band_grant,
  input  logic [11:0][255:0]    band_rdata,

  // BAND PROGRESS AND RELEASE
  input  row_t                  band_wr_row,
  input  logic [6:0]            band_wr_words,
  output row_t                  wrp_band_need,
  output logic [5:0]            wrp_band_words,

  // GRID FLOW READS
  output logic [2:0]            wrp_gf_req,
  output logic [2:0][7:0]       wrp_gf_addr,
  input  logic [2:0]            wrp_gf_grant,
  input  logic [2:0][127:0]     gf_rdata,

  // GRID FLOW PROGRESS AND RELEASE
  input  row_t                  g0_wr_row,
  input  logic [4:0]            g0_wr_words,
  output row_t                  wrp_g0_need,

  // WARPED-TAP MACROS
  output logic [2:0]            wtap_ce,
  output logic [2:0]            wtap_we,
  output logic [2:0][7:0]       wtap_addr,
  output logic [2:0][255:0]     wtap_wdata,
  input  logic [2:0][255:0]     wtap_rdata,

  // OUTPUT PORTS
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_sof,
  input  logic                  out_hold,

  // OUTPUT PROGRESS
  output row_t                  frames_out,
  output logic                  out_empty
);

  // FRAMES STARTED
  // The count comes from the aligner across the block, so it is registered
  // here. Each frame then starts one cycle later.
  row_t frames_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_started_q <= '0;
    end else begin
      frames_started_q <= frames_started;
    end
  end

  // WARPER
  row_t        read_row;
  logic [6:0]  read_words;
  logic        lane_valid;
  logic [2:0]  lane_index;
  logic [95:0] lane_pixel;
  logic [1:0]  lane_flags;
  logic        lane_row_end;

  kmc_warper u_warper (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_table    (frame_table),
    .frames_started (frames_started_q),
    .wrp_band_req   (wrp_band_req),
    .wrp_band_macro (wrp_band_macro),
    .wrp_band_addr  (wrp_band_addr),
    .wrp_band_grant (wrp_band_grant),
    .band_rdata     (band_rdata),
    .band_wr_row    (band_wr_row),
    .band_wr_words  (band_wr_words),
    .wrp_band_need  (wrp_band_need),
    .wrp_band_words (wrp_band_words),
    .wrp_gf_req     (wrp_gf_req),
    .wrp_gf_addr    (wrp_gf_addr),
    .wrp_gf_grant   (wrp_gf_grant),
    .gf_rdata       (gf_rdata),
    .g0_wr_row      (g0_wr_row),
    .g0_wr_words    (g0_wr_words),
    .wrp_g0_need    (wrp_g0_need),
    .read_row       (read_row),
    .read_words     (read_words),
    .lane_valid     (lane_valid),
    .lane_index     (lane_index),
    .lane_pixel     (lane_pixel),
    .lane_flags     (lane_flags),
    .lane_row_end   (lane_row_end)
  );

  // WARPED-TAP BUFFER
  row_t       write_row;
  logic [6:0] write_words;
  logic       read_req;
  logic       read_flag;
  logic       read_macro;
  logic [7:0] read_addr;
  logic       read_grant;

  kmc_wtap_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_pixel   (lane_pixel),
    .lane_flags   (lane_flags),
    .lane_row_end (lane_row_end),
    .write_row    (write_row),
    .write_words  (write_words),
    .read_req     (read_req),
    .read_flag    (read_flag),
    .read_macro   (read_macro),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .wtap_ce      (wtap_ce),
    .wtap_we      (wtap_we),
    .wtap_addr    (wtap_addr),
    .wtap_wdata   (wtap_wdata)
  );

  // DEMODULATOR
  logic        advance;
  logic        issue_ok;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_sof;
  logic        beat_last;
  logic        demod_busy;

  kmc_demod u_demod (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_table    (frame_table),
    .frames_started (frames_started_q),
    .write_row      (write_row),
    .write_words    (write_words),
    .read_row       (read_row),
    .read_words     (read_words),
    .read_req       (read_req),
    .read_flag      (read_flag),
    .read_macro     (read_macro),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .wtap_rdata     (wtap_rdata),
    .advance        (advance),
    .issue_ok       (issue_ok),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sof       (beat_sof),
    .beat_last      (beat_last),
    .busy           (demod_busy)
  );

  // OUTPUT STAGE
  logic output_empty;

  kmc_output_stage u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_sof),
    .beat_last  (beat_last),
    .advance    (advance),
    .issue_ok   (issue_ok),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_sof    (out_sof),
    .out_hold   (out_hold),
    .frames_out (frames_out),
    .empty      (output_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_empty <= 1'b1;
    end else begin
      out_empty <= output_empty & ~demod_busy;
    end
  end

endmodule
