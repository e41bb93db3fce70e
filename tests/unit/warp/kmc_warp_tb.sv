// Unit testbench of kmc_warp_cluster with models of the band, grid-flow and warped-tap memories and their writers.
`timescale 1ns/1ps
module kmc_warp_tb;
  import kmc_pkg::*;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_PIXELS = 32768;
  localparam int MAX_POINTS = 4096;

  // SETTINGS
  string vectors;
  int    band_busy;     // percent of cycles an engine holds a band macro
  int    grid_busy;     // percent of cycles a grid-flow macro is taken
  int    ready_rate;    // percent of cycles out_ready is high
  int    seed;
  int    timeout;

  // VECTORS
  logic [31:0] frame_words [0:MAX_FRAMES];
  logic [95:0] pixels [0:MAX_PIXELS];
  logic [55:0] points [0:MAX_POINTS];
  logic [67:0] expected [0:MAX_PIXELS];

  int frames;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_threshold [MAX_FRAMES];
  int pixel_base [MAX_FRAMES];
  int point_base [MAX_FRAMES];
  int total_beats;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // Stimulus changes only in always blocks on clk. A change made from an
  // initial block at the edge reaches registers behind a clock gate in that
  // same edge in Verilator.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle >= 3;
  end

  // DUT
  frame_t [3:0]         frame_table;
  row_t                 frames_started;
  logic [5:0]           wrp_band_req;
  logic [5:0][3:0]      wrp_band_macro;
  logic [5:0][7:0]      wrp_band_addr;
  logic [5:0]           wrp_band_grant;
  logic [11:0][255:0]   band_rdata;
  row_t                 band_wr_row;
  logic [6:0]           band_wr_words;
  row_t                 wrp_band_need;
  logic [5:0]           wrp_band_words;
  logic [2:0]           wrp_gf_req;
  logic [2:0][7:0]      wrp_gf_addr;
  logic [2:0]           wrp_gf_grant;
  logic [2:0][127:0]    gf_rdata;
  row_t                 g0_wr_row;
  logic [4:0]           g0_wr_words;
  row_t                 wrp_g0_need;
  logic [2:0]           wtap_ce;
  logic [2:0]           wtap_we;
  logic [2:0][7:0]      wtap_addr;
  logic [2:0][255:0]    wtap_wdata;
  logic [2:0][255:0]    wtap_rdata;
  logic                 out_valid;
  logic                 out_ready;
  logic [63:0]          out_data;
  logic                 out_sof;
  row_t                 frames_out;
  logic                 out_empty;

  kmc_warp_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame_table    (frame_table),
    .frames_started (frames_started),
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
    .wtap_ce        (wtap_ce),
    .wtap_we        (wtap_we),
    .wtap_addr      (wtap_addr),
    .wtap_wdata     (wtap_wdata),
    .wtap_rdata     (wtap_rdata),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_hold       (1'b0),
    .frames_out     (frames_out),
    .out_empty      (out_empty)
  );

  // RANDOM HOLDERS OF THE MACROS
  logic [11:0] band_taken;
  logic [2:0]  grid_taken;
  logic [7:0]  noise_addr;

  always @(posedge clk) begin
    for (int macro = 0; macro < 12; macro++) begin
      band_taken[macro] <= ($urandom % 100) < band_busy;
    end
    for (int macro = 0; macro < 3; macro++) begin
      grid_taken[macro] <= ($urandom % 100) < grid_busy;
    end
    noise_addr <= 8'($urandom);
    out_ready <= rst_n && (($urandom % 100) < ready_rate);
  end

  // FRAME STARTS AND BAND WRITER
  // The writer goes over the words that the warper releases in the very cycle
  // they are released, later than which the aligner always writes.
  int   write_frame;      // frame being written
  int   write_y;
  int   write_word;
  row_t write_row;        // running row
  row_t grid_base;        // running grid row of write_frame's row 0
  logic write_now;
  logic started;
  logic [3:0][255:0] write_data;

  assign started = write_frame < int'(frames_started);
  assign write_now = rst_n && started && (write_frame < frames)
                   && (($signed(write_row - wrp_band_need) < 16'sd12)
                       || ((write_row - wrp_band_need == 16'd12) && (write_word < int'(wrp_band_words))))
                   && !band_taken[3 * 0 + write_row % 3] && !band_taken[3 * 1 + write_row % 3]
                   && !band_taken[3 * 2 + write_row % 3] && !band_taken[3 * 3 + write_row % 3];

  always_comb begin
    write_data = '0;
    for (int s = 0; s < 4; s++) begin
      for (int lane = 0; lane < 10; lane++) begin
        write_data[s][24 * lane +: 24] =
          pixels[1 + pixel_base[write_frame] + write_y * frame_width[write_frame] + 10 * write_word + lane][24 * s +: 24];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_frame <= 0;
      write_y <= 0;
      write_word <= 0;
      write_row <= '0;
      frames_started <= '0;
      band_wr_row <= '0;
      band_wr_words <= '0;
    end else begin
      if (write_frame < frames && !started && $signed(frames_started - frames_out) < 16'sd4) begin
        frame_table[write_frame % 4].width <= 10'(frame_width[write_frame]);
        frame_table[write_frame % 4].height <= 9'(frame_height[write_frame]);
        frame_table[write_frame % 4].threshold <= 8'(frame_threshold[write_frame]);
        frame_table[write_frame % 4].base_row <= write_row;
        frame_table[write_frame % 4].base_g0 <= write_row >> 2;
        frames_started <= frames_started + 16'd1;
      end
      if (write_now) begin
        if (10 * (write_word + 1) == frame_width[write_frame]) begin
          write_word <= 0;
          write_row <= write_row + 16'd1;
          band_wr_row <= write_row + 16'd1;
          band_wr_words <= '0;
          if (write_y + 1 == frame_height[write_frame]) begin
            write_y <= 0;
            write_frame <= write_frame + 1;
          end else begin
            write_y <= write_y + 1;
          end
        end else begin
          write_word <= write_word + 1;
          band_wr_words <= 7'(write_word + 1);
        end
      end
    end
  end

  // BAND MACROS
  logic [11:0]       band_ce;
  logic [11:0]       band_we;
  logic [11:0][7:0]  band_addr;
  logic [11:0][255:0] band_wdata;

  always_comb begin
    wrp_band_grant = '0;
    for (int macro = 0; macro < 12; macro++) begin
      band_ce[macro] = 1'b0;
      band_we[macro] = 1'b0;
      band_addr[macro] = noise_addr;
      band_wdata[macro] = write_data[macro / 3];
      if (band_taken[macro]) begin
        band_ce[macro] = 1'b1;
      end else if (write_now && (macro % 3 == write_row % 3)) begin
        band_ce[macro] = 1'b1;
        band_we[macro] = 1'b1;
        band_addr[macro] = 8'(((write_row / 3) % 4) * 64 + write_word);
      end else begin
        for (int q = 5; q >= 0; q--) begin
          if (wrp_band_req[q] && wrp_band_macro[q] == 4'(macro)) begin
            band_ce[macro] = 1'b1;
            band_addr[macro] = wrp_band_addr[q];
          end
        end
        for (int q = 0; q < 6; q++) begin
          if (wrp_band_req[q] && wrp_band_macro[q] == 4'(macro)) begin
            wrp_band_grant[q] = 1'b1;
            break;
          end
        end
      end
    end
  end

  for (genvar macro = 0; macro < 12; macro++) begin : g_band
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (band_ce[macro]),
      .we_in   (band_we[macro]),
      .addr_in (band_addr[macro]),
      .wd_in   (band_wdata[macro]),
      .rd_out  (band_rdata[macro])
    );
  end

  // GRID-FLOW WRITER
  // A grid row is written once its band rows are in, as the engines would.
  int   grid_frame;
  int   grid_y;
  int   grid_word;
  row_t grid_row;
  logic grid_now;
  logic grid_band_ready;
  logic [2:0][127:0] grid_data;
  int   grid_points;

  always_comb begin
    int needed_row;
    grid_points = (grid_frame < frames) ? frame_width[grid_frame] / 4 : 0;
    needed_row = 4 * grid_y + 5;
    if (grid_frame < frames && needed_row > frame_height[grid_frame] - 1) begin
      needed_row = frame_height[grid_frame] - 1;
    end
    grid_band_ready = (write_frame > grid_frame)
                    || (write_frame == grid_frame && write_y > needed_row);
  end

  assign grid_now = rst_n && (grid_frame < frames) && grid_band_ready
                  && ($signed(grid_row - wrp_g0_need) < 16'sd4)
                  && (grid_taken == 3'b000);

  always_comb begin
    grid_data = '0;
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 7; p++) begin
        if (7 * grid_word + p < grid_points) begin
          grid_data[k][18 * p +: 18] =
            points[1 + point_base[grid_frame] + grid_y * grid_points + 7 * grid_word + p][18 * k +: 18];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      grid_frame <= 0;
      grid_y <= 0;
      grid_word <= 0;
      grid_row <= '0;
      g0_wr_row <= '0;
      g0_wr_words <= '0;
    end else if (grid_now) begin
      if (7 * (grid_word + 1) >= grid_points) begin
        grid_word <= 0;
        grid_row <= grid_row + 16'd1;
        g0_wr_row <= grid_row + 16'd1;
        g0_wr_words <= '0;
        if (4 * (grid_y + 1) == frame_height[grid_frame]) begin
          grid_y <= 0;
          grid_frame <= grid_frame + 1;
        end else begin
          grid_y <= grid_y + 1;
        end
      end else begin
        grid_word <= grid_word + 1;
        g0_wr_words <= 5'(grid_word + 1);
      end
    end
  end

  logic [2:0]        gf_ce;
  logic [2:0]        gf_we;
  logic [2:0][7:0]   gf_addr;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      wrp_gf_grant[k] = 1'b0;
      gf_ce[k] = 1'b0;
      gf_we[k] = 1'b0;
      gf_addr[k] = noise_addr;
      if (grid_now) begin
        gf_ce[k] = 1'b1;
        gf_we[k] = 1'b1;
        gf_addr[k] = 8'((grid_row % 4) * 23 + grid_word);
      end else if (grid_taken[k]) begin
        gf_ce[k] = 1'b1;
      end else if (wrp_gf_req[k]) begin
        gf_ce[k] = 1'b1;
        gf_addr[k] = wrp_gf_addr[k];
        wrp_gf_grant[k] = 1'b1;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_grid
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (gf_ce[k]),
      .we_in   (gf_we[k]),
      .addr_in (gf_addr[k]),
      .wd_in   (grid_data[k]),
      .rd_out  (gf_rdata[k])
    );
  end

  // WARPED-TAP MACROS
  for (genvar j = 0; j < 3; j++) begin : g_wtap
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (wtap_ce[j]),
      .we_in   (wtap_we[j]),
      .addr_in (wtap_addr[j]),
      .wd_in   (wtap_wdata[j]),
      .rd_out  (wtap_rdata[j])
    );
  end

  // GRID-FLOW READS
  // Within one output row the warper reads each grid-flow word once. A read
  // granted in a cycle with flush is dropped by the warper, so only the
  // reads after the flush count for the new row.
  logic [2:0][255:0] word_read;
  int               repeat_reads;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_read <= '0;
      repeat_reads <= 0;
    end else if (dut.u_warper.flush) begin
      word_read <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (wrp_gf_req[k] && wrp_gf_grant[k]) begin
          if (word_read[k][wrp_gf_addr[k]]) begin
            repeat_reads <= repeat_reads + 1;
            if (repeat_reads < 5) begin
              $display("ERROR cycle %0d: grid-flow macro %0d word %0d read again in one output row", cycle, k,
                       wrp_gf_addr[k]);
            end
          end
          word_read[k][wrp_gf_addr[k]] <= 1'b1;
        end
      end
    end
  end

  // OUTPUT CHECK
  int beats;
  int errors;
  int held_errors;
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;
  logic        last_sof;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats <= 0;
      last_valid <= 1'b0;
    end else begin
      last_valid <= out_valid;
      last_ready <= out_ready;
      last_data <= out_data;
      last_sof <= out_sof;
      if (last_valid && !last_ready && (!out_valid || out_data != last_data || out_sof != last_sof)) begin
        held_errors <= held_errors + 1;
        if (held_errors < 5) begin
          $display("ERROR cycle %0d: beat %0d withdrawn or changed while not taken", cycle, beats);
        end
      end
      if (out_valid && out_ready) begin
        beats <= beats + 1;
        if (beats >= total_beats || {out_sof, out_data} != expected[1 + beats][64:0]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR cycle %0d: beat %0d got %0d_%016x expected %0d_%016x", cycle, beats,
                     out_sof, out_data, expected[1 + beats][64], expected[1 + beats][63:0]);
          end
        end
      end
    end
  end

  // WARPER RATE
  int lane_count;
  int lane_frame;
  int lane_first;
  int lane_in_frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= 0;
      lane_frame <= 0;
      lane_in_frame <= 0;
    end else if (dut.lane_valid) begin
      if (lane_in_frame == 0) begin
        lane_first <= cycle;
      end
      if (lane_in_frame + 1 == frame_width[lane_frame] * frame_height[lane_frame]) begin
        $display("FIGURE warper_frame %0d %0dx%0d cycles_per_kpixel %0d", lane_frame,
                 frame_width[lane_frame], frame_height[lane_frame],
                 1000 * (cycle - lane_first) / (lane_in_frame));
        lane_in_frame <= 0;
        lane_frame <= lane_frame + 1;
      end else begin
        lane_in_frame <= lane_in_frame + 1;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("UNIT FAIL: no +vectors");
      $finish;
    end
    if (!$value$plusargs("band_busy=%d", band_busy)) band_busy = 30;
    if (!$value$plusargs("grid_busy=%d", grid_busy)) grid_busy = 20;
    if (!$value$plusargs("ready=%d", ready_rate)) ready_rate = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 400000;
    void'($urandom(seed));

    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh({vectors, "/pixels.hex"}, pixels);
    $readmemh({vectors, "/points.hex"}, points);
    $readmemh({vectors, "/expected.hex"}, expected);
    frames = int'(frame_words[0]);
    total_beats = int'(expected[0]);
    for (int f = 0; f < frames; f++) begin
      frame_width[f] = int'(frame_words[1 + f][9:0]);
      frame_height[f] = int'(frame_words[1 + f][18:10]);
      frame_threshold[f] = int'(frame_words[1 + f][26:19]);
      pixel_base[f] = (f == 0) ? 0 : pixel_base[f - 1] + frame_width[f - 1] * frame_height[f - 1];
      point_base[f] = (f == 0) ? 0 : point_base[f - 1] + frame_width[f - 1] * frame_height[f - 1] / 16;
    end
    for (int f = frames; f < MAX_FRAMES; f++) begin
      frame_width[f] = 1;
      frame_height[f] = 1;
    end
    errors = 0;
    held_errors = 0;
    $display("vectors %s: %0d frames, %0d beats, band_busy %0d grid_busy %0d ready %0d",
             vectors, frames, total_beats, band_busy, grid_busy, ready_rate);

    while (beats < total_beats && cycle < timeout) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    $display("FIGURE cycles %0d beats %0d", cycle, beats);
    if (beats != total_beats) begin
      $display("ERROR %0d of %0d beats after %0d cycles", beats, total_beats, cycle);
      errors = errors + 1;
    end
    if (frames_out != 16'(frames)) begin
      $display("ERROR frames_out %0d, expected %0d", frames_out, frames);
      errors = errors + 1;
    end
    if (!out_empty) begin
      $display("ERROR out_empty low at the end");
      errors = errors + 1;
    end
    if (errors == 0 && held_errors == 0 && repeat_reads == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d mismatches, %0d handshake errors, %0d repeated grid-flow reads", errors,
               held_errors, repeat_reads);
    end
    $finish;
  end

endmodule
