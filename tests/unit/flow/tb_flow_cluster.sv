// Bench of the flow cluster with behavioural band, level and grid-flow memories and a checking warper.
// rtl: rtl/kmc_flow_iteration.sv rtl/kmc_flow_solve.sv rtl/kmc_flow_hessian.sv rtl/kmc_flow_reciprocal.sv rtl/kmc_flow_point_buffer.sv rtl/kmc_flow_stream.sv rtl/kmc_flow_reference.sv rtl/kmc_flow_level.sv rtl/kmc_flow_engine.sv rtl/kmc_flow_start.sv rtl/kmc_flow_schedule.sv rtl/kmc_gridflow_stage.sv rtl/kmc_gridflow_arbiter.sv rtl/kmc_flow_cluster.sv
module tb_flow_cluster;

  import kmc_pkg::*;
  import kmc_flow_pkg::*;

  localparam int MAX_BEATS = 120000;
  localparam int MAX_POINTS = 40000;
  localparam int MAX_FRAMES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  frame_t [3:0]                   frame_table;
  row_t                           frames_started;
  logic [ENGINES-1:0][2:0]        eng_band_valid;
  logic [ENGINES-1:0][2:0][1:0]   eng_band_group;
  logic [ENGINES-1:0][2:0][7:0]   eng_band_addr;
  logic [11:0][255:0]             band_rdata;
  row_t                           band_wr_row;
  logic [5:0]                     band_wr_words;
  row_t                           eng_band_need;
  logic [5:0]                     eng_band_words;
  logic [3:0]                     lvl_rd_valid;
  logic [3:0][10:0]               lvl_rd_addr;
  logic [3:0][38:0]               level_rdata;
  row_t                           l1_done_rows;
  row_t                           l2_done_rows;
  row_t                           eng_l1_need;
  row_t                           eng_l2_need;
  logic [2:0]                     wrp_gf_req;
  logic [2:0][7:0]                wrp_gf_addr;
  logic [2:0]                     wrp_gf_grant;
  logic [2:0][127:0]              gf_rdata;
  row_t                           g0_wr_row;
  logic [4:0]                     g0_wr_words;
  row_t                           wrp_g0_need;
  logic [2:0]                     gf_ce;
  logic [2:0]                     gf_we;
  logic [2:0][7:0]                gf_addr;
  logic [2:0][127:0]              gf_wdata;
  logic [2:0][127:0]              gf_func_rdata;

  kmc_flow_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // INPUT DATA
  logic [95:0] beats [MAX_BEATS];
  logic [17:0] expected0 [MAX_POINTS];
  logic [17:0] expected1 [MAX_POINTS];
  logic [17:0] expected2 [MAX_POINTS];
  int          frame_count;
  int          frame_width [MAX_FRAMES];
  int          frame_height [MAX_FRAMES];
  int          frame_beat [MAX_FRAMES];
  int          errors = 0;
  int          write_gap = 10;
  int          warper_gap = 0;
  int          seed = 1;
  int          frame_base = 0;     // running frame number of the first frame
  int          frame_gap = -1;     // idle cycles after a frame's grid rows are out, -1 for none
  int          band_pause = 0;     // chance in percent of a pause before a band word
  int          band_pause_min = 300;
  int          band_pause_max = 1500;
  int          rows_checked = 0;   // level-0 grid rows read back by the warper

  function automatic int amplitude(int frame, int x, int y, int s);
    logic [95:0] beat;
    beat = beats[frame_beat[frame] + y * frame_width[frame] + x];
    return int'(beat[24 * s +: 12]) + int'(beat[24 * s + 12 +: 12]);
  endfunction

  function automatic int level1(int frame, int x, int y, int s);
    return (amplitude(frame, 2 * x, 2 * y, s) + amplitude(frame, 2 * x + 1, 2 * y, s)
            + amplitude(frame, 2 * x, 2 * y + 1, s) + amplitude(frame, 2 * x + 1, 2 * y + 1, s) + 2) >> 2;
  endfunction

  function automatic int level2(int frame, int x, int y, int s);
    return (level1(frame, 2 * x, 2 * y, s) + level1(frame, 2 * x + 1, 2 * y, s)
            + level1(frame, 2 * x, 2 * y + 1, s) + level1(frame, 2 * x + 1, 2 * y + 1, s) + 2) >> 2;
  endfunction

  // MEMORIES
  logic [255:0] band_mem [12][256];
  logic [38:0]  level_mem [4][2048];
  logic [127:0] grid_mem [3][256];

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < 3; m++) begin
        if (eng_band_valid[e][m]) begin
          band_rdata[3 * eng_band_group[e][m] + m] <= band_mem[3 * eng_band_group[e][m] + m][eng_band_addr[e][m]];
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (lvl_rd_valid[s]) begin
        level_rdata[s] <= level_mem[s][lvl_rd_addr[s]];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (gf_ce[k]) begin
        gf_func_rdata[k] <= grid_mem[k][gf_addr[k]];
        if (gf_we[k]) begin
          grid_mem[k][gf_addr[k]] <= gf_wdata[k];
        end
      end
    end
  end

  // FRAMES AND BAND ROWS
  int band_rows_written = 0;     // running rows complete

  task automatic aligner();
    int base_row = 0;
    int base_l1 = 0;
    int base_l2 = 0;
    int base_g0 = 0;
    int base_g1 = 0;
    int base_g2 = 0;
    int rows_before = 0;
    for (int f = 0; f < frame_count; f++) begin
      int width;
      int height;
      int entry;
      width = frame_width[f];
      height = frame_height[f];
      entry = (frame_base + f) % 4;

      // With a gap, the next frame starts only once the cluster has nothing
      // left of the one before, so every unit waits for it at a frame start.
      if (frame_gap >= 0 && f > 0) begin
        while (rows_checked < rows_before) begin
          @(negedge clk);
        end
        repeat (frame_gap) @(negedge clk);
      end
      rows_before += height / 4;

      frame_table[entry].width <= 10'(width);
      frame_table[entry].height <= 9'(height);
      frame_table[entry].threshold <= 8'd16;
      frame_table[entry].base_row <= 16'(base_row);
      frame_table[entry].base_l1 <= 16'(base_l1);
      frame_table[entry].base_l2 <= 16'(base_l2);
      frame_table[entry].base_g0 <= 16'(base_g0);
      frame_table[entry].base_g1 <= 16'(base_g1);
      frame_table[entry].base_g2 <= 16'(base_g2);
      frames_started <= frames_started + 16'd1;
      for (int y = 0; y < height; y++) begin
        int row;
        int slot;
        row = base_row + y;
        slot = row % 12;
        while ($signed(16'(row) - eng_band_need) > 12) begin
          @(negedge clk);
        end
        for (int w = 0; w < width / 10; w++) begin
          repeat (write_gap) @(negedge clk);
          if (band_pause > 0 && $urandom_range(99, 0) < band_pause) begin
            repeat ($urandom_range(band_pause_max, band_pause_min)) @(negedge clk);
          end

          // A word of the row twelve past the need goes in once it is released.
          while ($signed(16'(row) - eng_band_need) > 12
                 || (16'(row) - eng_band_need == 16'd12 && w >= int'(eng_band_words))) begin
            @(negedge clk);
          end
          for (int s = 0; s < 4; s++) begin
            logic [255:0] word;
            word = '0;
            for (int p = 0; p < 10; p++) begin
              logic [95:0] beat;
              beat = beats[frame_beat[f] + y * width + 10 * w + p];
              word[24 * p +: 24] = beat[24 * s +: 24];
            end
            band_mem[3 * s + slot % 3][(slot / 3) * 64 + w] = word;
          end
          if (w == width / 10 - 1) begin
            band_wr_row <= band_wr_row + 16'd1;
            band_wr_words <= '0;
            band_rows_written = row + 1;
          end else begin
            band_wr_words <= band_wr_words + 6'd1;
          end
        end
      end
      base_row += height;
      base_l1 += height / 2;
      base_l2 += height / 4;
      base_g0 += height / 4;
      base_g1 += height / 8;
      base_g2 += height / 16;
    end
  endtask

  // PYRAMID
  task automatic pyramid();
    int base_row = 0;
    int base_l1 = 0;
    int base_l2 = 0;
    for (int f = 0; f < frame_count; f++) begin
      int width;
      int height;
      int next1;
      int next2;
      width = frame_width[f];
      height = frame_height[f];
      next1 = 0;
      next2 = 0;
      while (next2 < height / 4) begin
        @(negedge clk);
        if (next1 < height / 2 && band_rows_written >= base_row + 2 * next1 + 2
            && $signed(16'(base_l1 + next1) - eng_l1_need) < 12) begin
          int row;
          row = base_l1 + next1;
          for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < (width / 2 + 2) / 3; w++) begin
              logic [38:0] word;
              word = '0;
              for (int p = 0; p < 3; p++) begin
                if (3 * w + p < width / 2) begin
                  word[13 * p +: 13] = 13'(level1(f, 3 * w + p, next1, s));
                end
              end
              level_mem[s][(row % 12) * 128 + w] = word;
            end
          end
          next1++;
          l1_done_rows <= l1_done_rows + 16'd1;
        end else if (next2 < height / 4 && next1 >= 2 * next2 + 2
                     && $signed(16'(base_l2 + next2) - eng_l2_need) < 8) begin
          int row;
          row = base_l2 + next2;
          for (int s = 0; s < 4; s++) begin
            for (int w = 0; w < (width / 4 + 2) / 3; w++) begin
              logic [38:0] word;
              word = '0;
              for (int p = 0; p < 3; p++) begin
                if (3 * w + p < width / 4) begin
                  word[13 * p +: 13] = 13'(level2(f, 3 * w + p, next2, s));
                end
              end
              level_mem[s][1536 + (row % 8) * 64 + w] = word;
            end
          end
          next2++;
          l2_done_rows <= l2_done_rows + 16'd1;
        end
      end
      base_row += height;
      base_l1 += height / 2;
      base_l2 += height / 4;
    end
  endtask

  // WARPER: READ AND CHECK EVERY LEVEL-0 GRID ROW

  task automatic warper();
    int row = 0;
    int index = 0;
    for (int f = 0; f < frame_count; f++) begin
      int points;
      int words;
      points = frame_width[f] / 4;
      words = (points + 6) / 7;
      for (int gy = 0; gy < frame_height[f] / 4; gy++) begin
        while (!($signed(g0_wr_row - 16'(row)) > 0)) begin
          @(negedge clk);
        end
        repeat ($urandom_range(0, warper_gap)) @(negedge clk);
        for (int k = 0; k < 3; k++) begin
          for (int w = 0; w < words; w++) begin
            logic [127:0] want;
            @(negedge clk);
            wrp_gf_req[k] <= 1'b1;
            wrp_gf_addr[k] <= 8'((row % 4) * 23 + w);
            #0.5;
            while (!wrp_gf_grant[k]) begin
              @(negedge clk);
              #0.5;
            end
            @(negedge clk);
            wrp_gf_req[k] <= 1'b0;
            want = '0;
            for (int p = 0; p < 7; p++) begin
              if (7 * w + p < points) begin
                want[18 * p +: 18] = expected0[index + k * points + 7 * w + p];
              end
            end
            if (gf_rdata[k] !== want) begin
              errors++;
              if (errors < 400) begin
                for (int p = 0; p < 7; p++) begin
                  if (gf_rdata[k][18 * p +: 18] !== want[18 * p +: 18]) begin
                    $display("MISMATCH frame %0d level 0 row %0d k %0d gx %0d: u %0d v %0d flag %0d, expected %0d %0d %0d",
                             f, gy, k, 7 * w + p,
                             $signed(gf_rdata[k][18 * p +: 10]), $signed(gf_rdata[k][18 * p + 10 +: 7]),
                             gf_rdata[k][18 * p + 17],
                             $signed(want[18 * p +: 10]), $signed(want[18 * p + 10 +: 7]), want[18 * p + 17]);
                  end
                end
              end
            end
          end
        end
        index += 3 * points;
        row++;
        rows_checked++;
        wrp_g0_need <= 16'(row);
      end
    end
  endtask

  // LEVEL-1 AND LEVEL-2 WORDS AS THEY ARE WRITTEN
  int level_words_checked = 0;

  // ENGINE 1 ALONE
  // With two engines, engine 1 must read the band for level-0 points while
  // engine 0 reads the level macros for a level row.
  int overlap_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && ENGINES > 1 && (|eng_band_valid[ENGINES - 1]) && (|lvl_rd_valid)) begin
      overlap_cycles++;
    end
  end

  for (genvar level = 1; level < 3; level++) begin : g_monitor
    for (genvar k = 0; k < 3; k++) begin : g_macro
      int frame = 0;
      int gy = 0;
      int word = 0;
      int index = 0;

      always @(posedge clk) begin
        if (rst_n && gf_ce[k] && gf_we[k] && (level == 1 ? (gf_addr[k] >= 96 && gf_addr[k] < 144)
                                                         : gf_addr[k] >= 144)) begin
          int points;
          int rows;
          logic [127:0] want;
          points = (level == 1) ? frame_width[frame] / 8 : (frame_width[frame] / 4 + 3) / 4;
          rows = (level == 1) ? frame_height[frame] / 8 : frame_height[frame] / 16;
          want = '0;
          for (int p = 0; p < 7; p++) begin
            if (7 * word + p < points) begin
              want[18 * p +: 18] = (level == 1) ? expected1[index + k * points + 7 * word + p]
                                                : expected2[index + k * points + 7 * word + p];
            end
          end
          if (gf_wdata[k] !== want) begin
            errors++;
            if (errors < 400) begin
              $display("MISMATCH frame %0d level %0d row %0d k %0d word %0d: %h, expected %h",
                       frame, level, gy, k, word, gf_wdata[k], want);
            end
          end
          level_words_checked++;
          word++;
          if (7 * word >= points) begin
            word = 0;
            index += 3 * points;
            gy++;
            if (gy == rows - 1) begin
              gy = 0;
              frame++;
            end
          end
        end
      end
    end
  end

  // ROW TIMES
  int row_times = 0;
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (row_times != 0 && rst_n && g0_wr_row != $past(g0_wr_row)) begin
      $display("row %0d complete at cycle %0d", g0_wr_row, cycle_count);
    end
  end

  // EARLY REJOIN CANCELLED
  // A level row that becomes ready while both walks already follow the pair
  // order cancels the rejoin. At the decision on the rejoin point itself
  // (phase 0) a solo batch must not take the buffers that the pair walk has
  // filled. The counts show whether a run reached that decision at all.
  int rejoin_cancels [3] = '{0, 0, 0};   // by phase of the decision
  int rejoin_point_ready = 0;            // the candidate batch was ready at a cancel on the rejoin point
  int rejoin_point_batches = 0;          // and went

  always @(posedge clk) begin
    if (rst_n && dut.u_schedule.decide && dut.u_schedule.level_start
        && dut.u_schedule.solo && !dut.u_schedule.walk_solo) begin
      rejoin_cancels[dut.u_schedule.next_phase_q]++;
      if (dut.u_schedule.next_phase_q == 2'd0 && dut.u_schedule.batch_ok) begin
        rejoin_point_ready++;
      end
      if (dut.u_schedule.next_phase_q == 2'd0 && dut.u_schedule.advance) begin
        rejoin_point_batches++;
      end
      if (row_times != 0) begin
        $display("rejoin cancelled at cycle %0d: frame %0d grid row %0d point %0d phase %0d, batch %0d",
                 cycle_count, dut.u_schedule.next_frame_q, dut.u_schedule.next_gy_q, dut.u_schedule.next_p_q,
                 dut.u_schedule.next_phase_q, dut.u_schedule.advance);
      end
    end
  end

  // POINT BUFFERS
  // Each buffer is tracked from the walk step that takes it to the
  // parameter write that completes it. Every context of a batch must find
  // its own grid point there, and no row may be written into a buffer from
  // then until the batch has turned its last row.
  typedef struct packed {
    logic        valid;
    logic [15:0] frame;
    logic [6:0]  gy;
    logic [7:0]  gx;
  } buffer_point_t;

  logic [15:0] batch_frame;
  logic [6:0]  batch_gy;
  int          buffer_errors = 0;
  int          contexts_checked = 0;

  always @(posedge clk) begin
    if (dut.u_schedule.advance) begin
      batch_frame <= dut.u_schedule.next_frame_q;
      batch_gy <= dut.u_schedule.next_gy_q;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_buffers
    buffer_point_t taken [4];
    buffer_point_t held [4];
    int            rows_written [4];   // since the last parameter write
    logic          loaded = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        for (int b = 0; b < 4; b++) begin
          taken[b] = '0;
          held[b] = '0;
          rows_written[b] = 0;
        end
        loaded <= 1'b0;
      end else begin
        if (dut.g_engine[e].u_engine.buffer_row_write) begin
          rows_written[dut.g_engine[e].u_engine.buffer_row_index]++;
        end
        if (dut.g_engine[e].u_engine.h_rotate_q && !dut.g_engine[e].u_engine.level_active) begin
          logic [1:0] b;
          b = dut.g_engine[e].u_engine.h_buffer_q;
          if (rows_written[b] != 0) begin
            buffer_errors++;
            if (buffer_errors < 40) begin
              $display("BUFFER engine %0d at cycle %0d: a batch turns buffer %0d of frame %0d grid row %0d gx %0d while %0d rows of frame %0d grid row %0d gx %0d are written into it",
                       e, cycle_count, b, held[b].frame, held[b].gy, held[b].gx, rows_written[b],
                       taken[b].frame, taken[b].gy, taken[b].gx);
            end
          end
        end
        if (dut.g_engine[e].u_engine.walk_take) begin
          logic [1:0] b;
          b = dut.g_engine[e].u_engine.walk_point_q.q[1:0];
          taken[b].valid = 1'b1;
          taken[b].frame = dut.g_engine[e].u_engine.walk_point_q.frame;
          taken[b].gy = dut.g_engine[e].u_engine.walk_point_q.gy;
          taken[b].gx = dut.g_engine[e].u_engine.walk_alone ? dut.g_engine[e].u_engine.walk_point_q.p
                                                            : 8'(dut.g_engine[e].u_engine.walk_point_q.p * ENGINES + e);
        end
        if (dut.g_engine[e].u_engine.buffer_params_write) begin
          logic [1:0] b;
          b = dut.g_engine[e].u_engine.buffer_params_index;
          held[b] = dut.g_engine[e].u_engine.level_active ? '0 : taken[b];
          rows_written[b] = 0;
        end

        // the contexts were loaded at the edge before
        if (loaded) begin
          for (int c = 0; c < 4; c++) begin
            if (dut.g_engine[e].u_engine.context_valid_q[c]) begin
              buffer_point_t want;
              buffer_point_t have;
              want = {1'b1, batch_frame, batch_gy, dut.g_engine[e].u_engine.context_gx_q[c]};
              have = held[dut.g_engine[e].u_engine.context_buffer_q[c]];
              contexts_checked++;
              if (have !== want) begin
                buffer_errors++;
                if (buffer_errors < 40 && !have.valid) begin
                  $display("BUFFER engine %0d context %0d at cycle %0d: frame %0d grid row %0d gx %0d reads buffer %0d, which holds no level-0 point",
                           e, c, cycle_count, want.frame, want.gy, want.gx, dut.g_engine[e].u_engine.context_buffer_q[c]);
                end else if (buffer_errors < 40) begin
                  $display("BUFFER engine %0d context %0d at cycle %0d: frame %0d grid row %0d gx %0d reads buffer %0d, which holds frame %0d grid row %0d gx %0d",
                           e, c, cycle_count, want.frame, want.gy, want.gx, dut.g_engine[e].u_engine.context_buffer_q[c],
                           have.frame, have.gy, have.gx);
                end
              end
            end
          end
        end
        loaded <= dut.g_engine[e].u_engine.context_load_q;
      end
    end
  end

  // RUN
  logic running = 1'b0;

  initial begin
    wait (running);
    aligner();
  end

  initial begin
    wait (running);
    pyramid();
  end

  initial begin
    wait (running);
    warper();
  end

  initial begin
    string folder;
    int total;
    int position;
    int cycles;
    logic [95:0] header;
    if (!$value$plusargs("vectors_cluster=%s", folder)) begin
      folder = "build/unit_flow/cluster";
    end
    void'($value$plusargs("write_gap=%d", write_gap));
    void'($value$plusargs("warper_gap=%d", warper_gap));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("row_times=%d", row_times));
    void'($value$plusargs("frame_base=%d", frame_base));
    void'($value$plusargs("frame_gap=%d", frame_gap));
    void'($value$plusargs("band_pause=%d", band_pause));
    void'($value$plusargs("band_pause_min=%d", band_pause_min));
    void'($value$plusargs("band_pause_max=%d", band_pause_max));
    void'($urandom(seed));
    $readmemh({folder, "/frames.hex"}, beats);
    $readmemh({folder, "/g0.hex"}, expected0);
    $readmemh({folder, "/g1.hex"}, expected1);
    $readmemh({folder, "/g2.hex"}, expected2);
    frame_count = int'(beats[0]);
    position = 1;
    total = 0;
    for (int f = 0; f < frame_count; f++) begin
      header = beats[position];
      frame_width[f] = int'(header[31:16]);
      frame_height[f] = int'(header[15:0]);
      frame_beat[f] = position + 1;
      position += 1 + frame_width[f] * frame_height[f];
      total += frame_height[f] / 4;
    end
    // the expected files start with their length; drop it
    for (int i = 0; i + 1 < MAX_POINTS; i++) begin
      expected0[i] = expected0[i + 1];
      expected1[i] = expected1[i + 1];
      expected2[i] = expected2[i + 1];
    end

    frame_table = '0;
    frames_started = '0;
    band_wr_row = '0;
    band_wr_words = '0;
    l1_done_rows = '0;
    l2_done_rows = '0;
    wrp_gf_req = '0;
    wrp_gf_addr = '0;
    wrp_g0_need = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Start the running frame counts at frame_base, as after that many
    // frames, so that a run can cross bit 9 and beyond in a few frames. Every
    // frame counter of the cluster is set while no frame is known.
    if (frame_base != 0) begin
      @(negedge clk);
      frames_started = 16'(frame_base);
      dut.u_schedule.next_frame_q = 16'(frame_base);
      dut.u_schedule.l1_frame_q = 16'(frame_base);
      dut.u_schedule.l2_frame_q = 16'(frame_base);
      dut.g_engine[0].u_engine.walk_point_q.frame = 16'(frame_base);
      if (ENGINES > 1) begin
        dut.g_engine[ENGINES - 1].u_engine.walk_point_q.frame = 16'(frame_base);
      end
      @(posedge clk);
    end

    cycles = 0;
    running = 1'b1;
    while (rows_checked < total && cycles < 4000000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    $display("cluster: ENGINES %0d, %0d frames from running frame %0d, %0d level-0 rows and %0d level-1/2 words checked, %0d cycles",
             ENGINES, frame_count, frame_base, rows_checked, level_words_checked, cycles);
    $display("cluster: engine 1 read the band in %0d cycles of level-row reads", overlap_cycles);
    $display("cluster: rejoin cancelled at %0d decisions on the rejoin point (%0d with the batch ready, %0d with a batch), %0d at phase 1, %0d at phase 2",
             rejoin_cancels[0], rejoin_point_ready, rejoin_point_batches, rejoin_cancels[1], rejoin_cancels[2]);
    $display("cluster: %0d batch contexts checked against their point buffers, %0d point-buffer errors", contexts_checked, buffer_errors);
    if (ENGINES > 1 && overlap_cycles == 0) begin
      $display("engine 1 never took level-0 points while engine 0 ran a level row");
    end
    if (errors == 0 && buffer_errors == 0 && contexts_checked > 0 && rows_checked == total && level_words_checked > 0
        && (ENGINES == 1 || overlap_cycles > 0)) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d mismatches, %0d point-buffer errors", errors, buffer_errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
