// Unit testbench of the aligner, band arbiter, pyramid builder and control.
module kmc_input_tb;
  import kmc_pkg::*;

  localparam int FRAMES = 7;       // the last is offered but never accepted
  localparam int MAX_W = 200;
  localparam int MAX_H = 48;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT SIGNALS
  logic         in_valid;
  logic         in_ready;
  logic [95:0]  in_data;
  logic         in_config;
  logic         in_sof;
  logic         mbist_start;
  logic         hold_after_frame;
  logic         test_start;
  logic         output_hold;
  logic         aligner_idle;
  row_t         frames_out;
  logic         out_empty;
  row_t         frames_started;
  frame_t [3:0] frame_table;

  logic [3:0]        aln_wr_req;
  logic [3:0][1:0]   aln_wr_macro;
  logic [3:0][7:0]   aln_wr_addr;
  logic [3:0][255:0] aln_wr_data;
  logic [3:0]        aln_wr_grant;
  row_t              band_wr_row;
  logic [5:0]        band_wr_words;
  row_t              eng_band_need;
  row_t              wrp_band_need;
  logic [5:0]        eng_band_words;
  logic [5:0]        wrp_band_words;
  row_t              pyr_band_need;

  logic [ENGINES-1:0][2:0]      eng_band_valid;
  logic [ENGINES-1:0][2:0][1:0] eng_band_group;
  logic [ENGINES-1:0][2:0][7:0] eng_band_addr;
  logic [5:0]                   wrp_band_req;
  logic [5:0][3:0]              wrp_band_macro;
  logic [5:0][7:0]              wrp_band_addr;
  logic [5:0]                   wrp_band_grant;
  logic [3:0]                   pyr_band_req;
  logic [3:0][1:0]              pyr_band_macro;
  logic [3:0][7:0]              pyr_band_addr;
  logic [3:0]                   pyr_band_grant;

  logic [11:0]        band_ce;
  logic [11:0]        band_we;
  logic [11:0][7:0]   band_addr;
  logic [11:0][255:0] band_wdata;
  logic [11:0][255:0] band_rdata;

  logic [3:0]       lvl_rd_valid;
  logic [3:0][10:0] lvl_rd_addr;
  row_t             eng_l1_need;
  row_t             eng_l2_need;
  row_t             l1_done_rows;
  row_t             l2_done_rows;
  logic [3:0]       level_ce;
  logic [3:0]       level_we;
  logic [3:0][10:0] level_addr;
  logic [3:0][38:0] level_wdata;
  logic [3:0][38:0] level_rdata;

  // DUT
  kmc_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_start      (mbist_start),
    .hold_after_frame (hold_after_frame),
    .test_start       (test_start),
    .output_hold      (output_hold),
    .frames_started   (frames_started),
    .frames_out       (frames_out),
    .out_empty        (out_empty),
    .aligner_idle     (aligner_idle)
  );

  kmc_aligner u_aligner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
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
    .rst_n          (rst_n),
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
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  for (genvar index = 0; index < 12; index++) begin : g_band
    kmc_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (band_ce[index]),
      .we    (band_we[index]),
      .addr  (band_addr[index]),
      .wdata (band_wdata[index]),
      .rdata (band_rdata[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_level
    kmc_sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (level_ce[index]),
      .we    (level_we[index]),
      .addr  (level_addr[index]),
      .wdata (level_wdata[index]),
      .rdata (level_rdata[index])
    );
  end

  // REFERENCE
  // Frames, pixels and every expected memory word, built from the
  // specification before the run starts.
  typedef struct packed {
    logic        config_beat;
    logic        sof;
    logic [95:0] data;
  } beat_t;

  typedef struct packed {
    logic [15:0]  row;
    logic [3:0]   macro;
    logic [10:0]  addr;
    logic [255:0] data;
  } write_t;

  int widths     [FRAMES] = '{80, 120, 200, 80, 120, 80, 120};
  int heights    [FRAMES] = '{32, 48, 32, 32, 32, 32, 32};
  int thresholds [FRAMES] = '{16, 33, 200, 200, 7, 7, 7};
  int base_rows  [FRAMES];

  logic [11:0] tap_a [FRAMES][4][MAX_H][MAX_W];
  logic [11:0] tap_b [FRAMES][4][MAX_H][MAX_W];
  int          level1 [FRAMES][4][MAX_H/2][MAX_W/2];
  int          level2 [FRAMES][4][MAX_H/4][MAX_W/4];

  beat_t  beats [$];
  int     hold_beat;          // request the memory test when this beat is offered
  int     last_frame_beats;   // beats up to the end of the last accepted frame
  write_t band_expect [4][$];
  write_t l1_expect   [4][$];
  write_t l2_expect   [4][$];

  int seed;
  int mode_clash;
  int mode_starve;
  int mode_between;               // the memory test is requested between frames
  int errors = 0;
  int released_writes = 0;        // words written over a released part of a needed row

  // A row twelve past a need may be written only on the words released from it.
  function automatic logic beyond(row_t row, logic [5:0] word, row_t need, logic [5:0] words);
    row_t distance;
    distance = row - need;
    return $signed(distance) > 16'sd12 || (distance == 16'd12 && word >= words);
  endfunction

  function automatic logic [95:0] config_word(int width, int height, int threshold);
    logic [95:0] word;
    word = {$urandom, $urandom, $urandom};
    word[9:0] = 10'(width);
    word[18:10] = 9'(height);
    word[26:19] = 8'(threshold);
    return word;
  endfunction

  task automatic push_config(int width, int height, int threshold);
    beats.push_back('{config_beat: 1'b1, sof: 1'($urandom_range(0, 1)),
                      data: config_word(width, height, threshold)});
  endtask

  task automatic push_pixel(logic sof, logic [95:0] data);
    beats.push_back('{config_beat: 1'b0, sof: sof, data: data});
  endtask

  task automatic build_reference();
    int running_row;
    running_row = 0;

    push_config(widths[0], heights[0], thresholds[0]);
    push_config(100, 32, 3);            // width not a multiple of 40
    push_pixel(1'b0, {$urandom, $urandom, $urandom});
    push_pixel(1'b0, {$urandom, $urandom, $urandom});

    for (int frame = 0; frame < FRAMES; frame++) begin
      int width;
      int height;
      width = widths[frame];
      height = heights[frame];
      base_rows[frame] = running_row;

      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          logic [95:0] data;
          logic        sof;
          for (int group = 0; group < 4; group++) begin
            tap_a[frame][group][y][x] = 12'($urandom);
            tap_b[frame][group][y][x] = 12'($urandom);
            data[24*group +: 24] = {tap_b[frame][group][y][x], tap_a[frame][group][y][x]};
          end
          sof = (x == 0 && y == 0) || (x == 7 && y == 1);
          if (frame == FRAMES - 2 && y == height / 2 && x == 0) begin
            hold_beat = beats.size();
          end
          push_pixel(sof, data);

          // the next configuration arrives inside the frame
          if (frame + 1 < FRAMES && y == 3 && x == 11) begin
            push_config(widths[frame + 1], heights[frame + 1], thresholds[frame + 1]);
            push_config(widths[frame + 1], 40, 1);   // height not a multiple of 16
            push_config(640, 0, 1);
          end
        end
      end

      if (frame == FRAMES - 2) begin
        last_frame_beats = beats.size();
      end

      // unmarked pixels between frames are dropped
      push_pixel(1'b0, {$urandom, $urandom, $urandom});
      running_row += height;
    end

    for (int frame = 0; frame < FRAMES - 1; frame++) begin
      int width;
      int height;
      width = widths[frame];
      height = heights[frame];

      // band words
      for (int y = 0; y < height; y++) begin
        int row;
        row = base_rows[frame] + y;
        for (int word = 0; word < width / 10; word++) begin
          for (int group = 0; group < 4; group++) begin
            write_t entry;
            entry.row = 16'(row);
            entry.macro = 4'(3 * group + row % 3);
            entry.addr = 11'(((row / 3) % 4) * 64 + word);
            entry.data = '0;
            for (int pixel = 0; pixel < 10; pixel++) begin
              entry.data[24*pixel +: 24] = {tap_b[frame][group][y][10*word+pixel],
                                            tap_a[frame][group][y][10*word+pixel]};
            end
            band_expect[group].push_back(entry);
          end
        end
      end

      // level 1, the rounded 2 x 2 mean of A + B
      for (int group = 0; group < 4; group++) begin
        for (int y = 0; y < height / 2; y++) begin
          for (int x = 0; x < width / 2; x++) begin
            int total;
            total = 2;
            for (int dy = 0; dy < 2; dy++) begin
              for (int dx = 0; dx < 2; dx++) begin
                total += tap_a[frame][group][2*y+dy][2*x+dx] + tap_b[frame][group][2*y+dy][2*x+dx];
              end
            end
            level1[frame][group][y][x] = total >> 2;
          end
        end
        for (int y = 0; y < height / 4; y++) begin
          for (int x = 0; x < width / 4; x++) begin
            level2[frame][group][y][x] = (level1[frame][group][2*y][2*x] + level1[frame][group][2*y][2*x+1]
                                        + level1[frame][group][2*y+1][2*x] + level1[frame][group][2*y+1][2*x+1]
                                        + 2) >> 2;
          end
        end

        for (int y = 0; y < height / 2; y++) begin
          int row;
          row = base_rows[frame] / 2 + y;
          for (int word = 0; word < (width / 2 + 2) / 3; word++) begin
            write_t entry;
            entry.row = 16'(row);
            entry.macro = 4'(group);
            entry.addr = 11'((row % 12) * 128 + word);
            entry.data = '0;
            for (int pixel = 0; pixel < 3; pixel++) begin
              if (3 * word + pixel < width / 2) begin
                entry.data[13*pixel +: 13] = 13'(level1[frame][group][y][3*word+pixel]);
              end
            end
            l1_expect[group].push_back(entry);
          end
        end

        for (int y = 0; y < height / 4; y++) begin
          int row;
          row = base_rows[frame] / 4 + y;
          for (int word = 0; word < (width / 4 + 2) / 3; word++) begin
            write_t entry;
            entry.row = 16'(row);
            entry.macro = 4'(group);
            entry.addr = 11'(1536 + (row % 8) * 64 + word);
            entry.data = '0;
            for (int pixel = 0; pixel < 3; pixel++) begin
              if (3 * word + pixel < width / 4) begin
                entry.data[13*pixel +: 13] = 13'(level2[frame][group][y][3*word+pixel]);
              end
            end
            l2_expect[group].push_back(entry);
          end
        end
      end
    end
  endtask

  // INPUT DRIVER
  int   next_beat = 0;
  int   cycle = 0;
  logic memory_test_asked = 1'b0;

  always @(posedge clk) begin
    int beat;
    cycle <= cycle + 1;
    beat = next_beat;
    if (rst_n && in_valid && in_ready) begin
      beat++;
    end
    next_beat <= beat;
    if (rst_n && beat < beats.size() && $urandom_range(0, 99) < 70) begin
      in_valid <= 1'b1;
      in_config <= beats[beat].config_beat;
      in_sof <= beats[beat].sof;
      in_data <= beats[beat].data;
    end else begin
      in_valid <= 1'b0;
      in_config <= 1'($urandom);
      in_sof <= 1'($urandom);
      in_data <= {$urandom, $urandom, $urandom};
    end
    if (rst_n && beat >= hold_beat) begin
      memory_test_asked <= 1'b1;
    end
  end

  assign mbist_start = memory_test_asked;

  // ENGINE READS
  // Engines keep six-cycle slots: moving groups in cycles 0 to 3, the
  // reference group in cycle 4 (engine 0) and 5 (engine 1).
  int         slot_cycle = 0;
  logic [1:0] slot_group [2];

  function automatic logic [1:0] moving_group(int index);
    return (index == 0) ? 2'd0 : (index == 1) ? 2'd2 : 2'd3;
  endfunction

  always @(posedge clk) begin
    int first;
    int second;
    if (slot_cycle == 0) begin
      first = $urandom_range(0, 2);
      second = (first + $urandom_range(1, 2)) % 3;
      slot_group[0] = moving_group(first);
      slot_group[1] = moving_group(second);
      if (mode_clash != 0 && cycle > 3000) begin
        slot_group[1] = slot_group[0];
      end
      if (mode_starve != 0 && cycle > 3000) begin
        slot_group[0] = 2'd0;
        slot_group[1] = 2'd2;
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int stream = 0; stream < 3; stream++) begin
        logic active;
        active = (slot_cycle < 4) | (mode_starve != 0 && cycle > 3000);
        eng_band_valid[engine][stream] <= rst_n & ((active & ($urandom_range(0, 3) != 0))
                                        | ((slot_cycle == 4 + engine) & ($urandom_range(0, 2) != 0)));
        eng_band_group[engine][stream] <= active ? slot_group[engine] : 2'd1;
        eng_band_addr[engine][stream] <= 8'($urandom);
      end
    end
    slot_cycle = (slot_cycle == 5) ? 0 : slot_cycle + 1;
  end

  // WARPER AND ENGINE 0 LEVEL READS
  always @(posedge clk) begin
    for (int stream = 0; stream < 6; stream++) begin
      if (!rst_n) begin
        wrp_band_req[stream] <= 1'b0;
      end else if (!wrp_band_req[stream] || wrp_band_grant[stream]) begin
        wrp_band_req[stream] <= $urandom_range(0, 99) < 8;
        wrp_band_macro[stream] <= 4'(3 * moving_group(stream / 2) + $urandom_range(0, 2));
        wrp_band_addr[stream] <= 8'($urandom);
      end
    end
    for (int group = 0; group < 4; group++) begin
      lvl_rd_valid[group] <= rst_n & ($urandom_range(0, 99) < 30);
      lvl_rd_addr[group] <= 11'($urandom);
    end
  end

  // RELEASE
  // Consumers trail their producers and move at random, and each of them
  // stops for a while, so every ring fills and stalls. The engines and the
  // warper also release the words of their oldest row from the left.
  always @(posedge clk) begin
    if (!rst_n) begin
      eng_band_need <= '0;
      wrp_band_need <= '0;
      eng_band_words <= '0;
      wrp_band_words <= '0;
      eng_l1_need <= '0;
      eng_l2_need <= '0;
    end else begin
      if ($signed(band_wr_row - 16'd6 - eng_band_need) > 0 && $urandom_range(0, 99) < 2
          && (cycle < 8000 || cycle >= 10000)) begin
        eng_band_need <= eng_band_need + 16'd1;
        eng_band_words <= '0;
      end else if (eng_band_words < 6'd63 && $urandom_range(0, 99) < 3) begin
        eng_band_words <= eng_band_words + 6'd1;
      end
      if ($signed(band_wr_row - 16'd9 - wrp_band_need) > 0 && $urandom_range(0, 99) < 2) begin
        wrp_band_need <= wrp_band_need + 16'd1;
        wrp_band_words <= '0;
      end else if (wrp_band_words < 6'd63 && $urandom_range(0, 99) < 3) begin
        wrp_band_words <= wrp_band_words + 6'd1;
      end
      if ($signed(l1_done_rows - 16'd4 - eng_l1_need) > 0 && $urandom_range(0, 99) < 1
          && (cycle < 12000 || cycle >= 20000)) begin
        eng_l1_need <= eng_l1_need + 16'd1;
      end
      if ($signed(l2_done_rows - 16'd3 - eng_l2_need) > 0 && $urandom_range(0, 99) < 1
          && (cycle < 21000 || cycle >= 29000)) begin
        eng_l2_need <= eng_l2_need + 16'd1;
      end
    end
  end

  // OUTPUT PROGRESS
  // No frame leaves before four have started, so the frame table fills.
  int table_full_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frames_out <= '0;
      out_empty <= 1'b1;
    end else begin
      int frame;
      frame = int'(frames_out);
      if (frames_started == 16'd4 && aligner_idle) begin
        table_full_cycles <= table_full_cycles + 1;
      end
      if (frame < FRAMES - 1 && frames_started > frames_out
          && (frames_started >= 16'd5 || table_full_cycles > 300)
          && $signed(l2_done_rows - 16'((base_rows[frame] + heights[frame]) / 4)) >= 0) begin
        frames_out <= frames_out + 16'd1;
      end
      out_empty <= $urandom_range(0, 3) != 0;
    end
  end

  // MEMORY WRITE CHECKS
  logic [255:0] band_shadow [12][256];
  logic         band_known  [12][256];
  logic [38:0]  level_shadow [4][2048];
  logic         level_known  [4][2048];
  int           band_written [4];
  int           l1_written   [4];
  int           l2_written   [4];

  function automatic int minimum4(int values [4]);
    int result;
    result = values[0];
    for (int index = 1; index < 4; index++) begin
      if (values[index] < result) begin
        result = values[index];
      end
    end
    return result;
  endfunction

  // MONITOR
  // Read data is checked against the shadow copies before this edge's writes
  // update them, then writes, arbitration and progress are checked.
  logic [11:0]      read_check;
  logic [11:0][7:0] read_addr;
  logic [3:0]       level_check;
  logic [3:0][10:0] level_read_addr;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < 12; macro++) begin
        if (read_check[macro] && band_known[macro][read_addr[macro]]
            && band_rdata[macro] != band_shadow[macro][read_addr[macro]]) begin
          $display("ERROR cycle %0d: band macro %0d read data differs at %0d", cycle, macro, read_addr[macro]);
          errors++;
        end
        read_check[macro] <= 1'b0;
      end

      for (int group = 0; group < 4; group++) begin
        if (level_check[group] && level_known[group][level_read_addr[group]]
            && level_rdata[group] != level_shadow[group][level_read_addr[group]]) begin
          $display("ERROR cycle %0d: level macro %0d read data differs for engine 0", cycle, group);
          errors++;
        end
        level_check[group] <= lvl_rd_valid[group];
        level_read_addr[group] <= lvl_rd_addr[group];
        if (lvl_rd_valid[group] && (!level_ce[group] || level_we[group] || level_addr[group] != lvl_rd_addr[group])) begin
          $display("ERROR cycle %0d: engine 0 level read of macro %0d not served", cycle, group);
          errors++;
        end
      end
      for (int macro = 0; macro < 12; macro++) begin
        if (band_ce[macro] && band_we[macro]) begin
          int     group;
          write_t entry;
          group = macro / 3;
          if (band_expect[group].size() == 0) begin
            $display("ERROR cycle %0d: band macro %0d written with nothing expected", cycle, macro);
            errors++;
          end else begin
            entry = band_expect[group].pop_front();
            if (entry.macro != 4'(macro) || entry.addr[7:0] != band_addr[macro] || entry.data != band_wdata[macro]) begin
              $display("ERROR cycle %0d: band write of row %0d group %0d: macro %0d addr %0d, expected macro %0d addr %0d, data %s",
                       cycle, entry.row, group, macro, band_addr[macro], entry.macro, entry.addr,
                       (entry.data == band_wdata[macro]) ? "equal" : "differs");
              errors++;
            end
            if (beyond(entry.row, entry.addr[5:0], eng_band_need, eng_band_words)
                || beyond(entry.row, entry.addr[5:0], wrp_band_need, wrp_band_words)
                || $signed(entry.row - pyr_band_need) >= 12) begin
              $display("ERROR cycle %0d: band row %0d word %0d written beyond the ring (needs %0d/%0d %0d/%0d %0d)",
                       cycle, entry.row, entry.addr[5:0], eng_band_need, eng_band_words, wrp_band_need,
                       wrp_band_words, pyr_band_need);
              errors++;
            end
            if (entry.row - eng_band_need == 16'd12 || entry.row - wrp_band_need == 16'd12) begin
              released_writes++;
            end
            band_written[group]++;
          end
          band_shadow[macro][band_addr[macro]] = band_wdata[macro];
          band_known[macro][band_addr[macro]] = 1'b1;
        end
      end

      for (int group = 0; group < 4; group++) begin
        if (level_ce[group] && level_we[group]) begin
          write_t entry;
          logic   second;
          second = level_addr[group] >= 11'd1536;
          if ((second ? l2_expect[group].size() : l1_expect[group].size()) == 0) begin
            $display("ERROR cycle %0d: level macro %0d written at %0d with nothing expected", cycle, group, level_addr[group]);
            errors++;
          end else begin
            // Both arms of a conditional pop were seen to run in Verilator, so
            // the entry is read and deleted in two steps.
            if (second) begin
              entry = l2_expect[group][0];
              l2_expect[group].delete(0);
            end else begin
              entry = l1_expect[group][0];
              l1_expect[group].delete(0);
            end
            if (entry.addr != level_addr[group] || entry.data[38:0] != level_wdata[group]) begin
              $display("ERROR cycle %0d: level-%0d write of row %0d subframe %0d: addr %0d data %h, expected addr %0d data %h",
                       cycle, second ? 2 : 1, entry.row, group, level_addr[group], level_wdata[group],
                       entry.addr, entry.data[38:0]);
              errors++;
            end
            if (!second && $signed(entry.row - eng_l1_need) >= 12) begin
              $display("ERROR cycle %0d: level-1 row %0d written beyond the ring", cycle, entry.row);
              errors++;
            end
            if (second && $signed(entry.row - eng_l2_need) >= 8) begin
              $display("ERROR cycle %0d: level-2 row %0d written beyond the ring", cycle, entry.row);
              errors++;
            end
            if (second) begin
              l2_written[group]++;
            end else begin
              l1_written[group]++;
            end
          end
          level_shadow[group][level_addr[group]] = level_wdata[group];
          level_known[group][level_addr[group]] = 1'b1;
        end
      end
      for (int macro = 0; macro < 12; macro++) begin
        logic engine_on;
        logic aligner_on;
        logic warper_on;
        engine_on = 1'b0;
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (eng_band_valid[engine][macro % 3] && eng_band_group[engine][macro % 3] == 2'(macro / 3)) begin
            engine_on = 1'b1;
            if (!band_ce[macro] || band_we[macro] || band_addr[macro] != eng_band_addr[engine][macro % 3]) begin
              $display("ERROR cycle %0d: engine %0d read of macro %0d not served", cycle, engine, macro);
              errors++;
            end
            read_check[macro] <= 1'b1;
            read_addr[macro] <= eng_band_addr[engine][macro % 3];
          end
        end
        aligner_on = aln_wr_req[macro / 3] && aln_wr_macro[macro / 3] == 2'(macro % 3);
        warper_on = 1'b0;
        for (int stream = 0; stream < 6; stream++) begin
          if (wrp_band_req[stream] && wrp_band_macro[stream] == 4'(macro)) begin
            warper_on = 1'b1;
            if (wrp_band_grant[stream] && (engine_on || aligner_on)) begin
              $display("ERROR cycle %0d: warper granted over a higher request on macro %0d", cycle, macro);
              errors++;
            end
            if (wrp_band_grant[stream]) begin
              read_check[macro] <= 1'b1;
              read_addr[macro] <= wrp_band_addr[stream];
              if (band_addr[macro] != wrp_band_addr[stream] || band_we[macro]) begin
                $display("ERROR cycle %0d: warper grant on macro %0d with another address", cycle, macro);
                errors++;
              end
            end
          end
        end
        if (aligner_on && aln_wr_grant[macro / 3] && engine_on) begin
          $display("ERROR cycle %0d: aligner granted over an engine on macro %0d", cycle, macro);
          errors++;
        end
        if (pyr_band_req[macro / 3] && pyr_band_macro[macro / 3] == 2'(macro % 3) && pyr_band_grant[macro / 3]
            && (engine_on || aligner_on || warper_on)) begin
          $display("ERROR cycle %0d: pyramid granted over a higher request on macro %0d", cycle, macro);
          errors++;
        end
      end

    end else begin
      read_check <= '0;
      level_check <= '0;
    end
  end

  // PROGRESS CHECKS
  // Words and rows are claimed only once the bench has seen them written.
  function automatic int band_words_before(int row);
    int words;
    words = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int y = 0; y < heights[frame]; y++) begin
        if (base_rows[frame] + y < row) begin
          words += widths[frame] / 10;
        end
      end
    end
    return words;
  endfunction

  function automatic int level_words_before(int row, int level);
    int words;
    words = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int y = 0; y < (heights[frame] >> level); y++) begin
        if ((base_rows[frame] >> level) + y < row) begin
          words += ((widths[frame] >> level) + 2) / 3;
        end
      end
    end
    return words;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (band_words_before(int'(band_wr_row)) + int'(band_wr_words) > minimum4(band_written)) begin
        $display("ERROR cycle %0d: band progress row %0d word %0d ahead of the writes", cycle, band_wr_row, band_wr_words);
        errors++;
      end
      if (level_words_before(int'(l1_done_rows), 1) > minimum4(l1_written)) begin
        $display("ERROR cycle %0d: level-1 progress %0d ahead of the writes", cycle, l1_done_rows);
        errors++;
      end
      if (level_words_before(int'(l2_done_rows), 2) > minimum4(l2_written)) begin
        $display("ERROR cycle %0d: level-2 progress %0d ahead of the writes", cycle, l2_done_rows);
        errors++;
      end
      if ($signed(frames_started - frames_out) > 4) begin
        $display("ERROR cycle %0d: %0d frames started with %0d out", cycle, frames_started, frames_out);
        errors++;
      end
    end
  end

  // ACTIVITY
  int refused_cycles = 0;
  int longest_wait = 0;
  int wait_length [4] = '{0, 0, 0, 0};
  int level_waits = 0;
  int level1_blocked = 0;
  int level2_blocked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && !in_ready && u_aligner.open_q) begin
        refused_cycles++;
      end
      if (u_pyramid.l1_loaded_q && $signed(u_pyramid.l1_row_q - eng_l1_need) >= 12) begin
        level1_blocked++;
      end
      if (u_pyramid.l2_loaded_q && $signed(u_pyramid.l2_row_q - eng_l2_need) >= 8) begin
        level2_blocked++;
      end
      for (int group = 0; group < 4; group++) begin
        wait_length[group] = (aln_wr_req[group] && !aln_wr_grant[group]) ? wait_length[group] + 1 : 0;
        if (wait_length[group] > longest_wait) begin
          longest_wait = wait_length[group];
        end
        if (lvl_rd_valid[group] && u_pyramid.pending_q[group]) begin
          level_waits++;
        end
      end
    end
  end

  // READY CHECKS
  int   edges_after_reset = 0;
  int   test_starts = 0;
  logic drained_before = 1'b0;   // the start pulse is registered
  logic request_taken = 1'b0;

  always @(posedge clk) begin
    if (rst_n && edges_after_reset == 0 && in_ready) begin
      $display("ERROR cycle %0d: in_ready high in the cycle after a reset edge", cycle);
      errors++;
    end
    if (rst_n && edges_after_reset == 1 && !in_ready) begin
      $display("ERROR cycle %0d: in_ready low after the first edge out of reset", cycle);
      errors++;
    end
    edges_after_reset <= rst_n ? edges_after_reset + 1 : 0;
    drained_before <= (frames_out == frames_started) && out_empty && aligner_idle;
    if (rst_n && test_start) begin
      test_starts++;
      if (!drained_before) begin
        $display("ERROR cycle %0d: memory test started before the drain", cycle);
        errors++;
      end
    end
    if (rst_n && mbist_start) begin
      request_taken <= 1'b1;
    end
    if (rst_n && request_taken && in_ready && !u_aligner.open_q) begin
      $display("ERROR cycle %0d: in_ready high outside a frame after a memory-test request", cycle);
      errors++;
    end
  end

  // RUN
  initial begin
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clash=%d", mode_clash)) begin
      mode_clash = 0;
    end
    if (!$value$plusargs("between=%d", mode_between)) begin
      mode_between = 0;
    end
    if (!$value$plusargs("starve=%d", mode_starve)) begin
      mode_starve = 0;
    end
    void'($urandom(seed));
    build_reference();
    if (mode_between != 0) begin
      hold_beat = last_frame_beats;
    end
    in_valid = 1'b0;
    in_config = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    for (int macro = 0; macro < 12; macro++) begin
      for (int addr = 0; addr < 256; addr++) begin
        band_known[macro][addr] = 1'b0;
      end
    end
    for (int group = 0; group < 4; group++) begin
      for (int addr = 0; addr < 2048; addr++) begin
        level_known[group][addr] = 1'b0;
      end
      band_written[group] = 0;
      l1_written[group] = 0;
      l2_written[group] = 0;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    timeout = 400000;
    while (timeout > 0 && test_starts == 0) begin
      @(posedge clk);
      timeout--;
    end
    repeat (1000) @(posedge clk);

    // FINAL STATE
    for (int group = 0; group < 4; group++) begin
      if (band_expect[group].size() != 0 || l1_expect[group].size() != 0 || l2_expect[group].size() != 0) begin
        $display("ERROR: subframe %0d left %0d band, %0d level-1 and %0d level-2 words unwritten", group,
                 band_expect[group].size(), l1_expect[group].size(), l2_expect[group].size());
        errors++;
      end
    end
    if (int'(band_wr_row) != base_rows[FRAMES - 1] || band_wr_words != 0
        || int'(l1_done_rows) != base_rows[FRAMES - 1] / 2 || int'(l2_done_rows) != base_rows[FRAMES - 1] / 4) begin
      $display("ERROR: final progress band %0d level-1 %0d level-2 %0d", band_wr_row, l1_done_rows, l2_done_rows);
      errors++;
    end
    // A beat offered at the request edge is still taken, and between frames
    // it is the unmarked pixel, which is dropped.
    if (int'(frames_started) != FRAMES - 1 || test_starts != 1 || !output_hold
        || next_beat < last_frame_beats || next_beat > last_frame_beats + mode_between) begin
      $display("ERROR: %0d frames started, %0d of %0d beats taken, %0d test starts", frames_started,
               next_beat, last_frame_beats, test_starts);
      errors++;
    end
    for (int frame = FRAMES - 5; frame < FRAMES - 1; frame++) begin
      frame_t entry;
      entry = frame_table[frame % 4];
      if (int'(entry.width) != widths[frame] || int'(entry.height) != heights[frame]
          || int'(entry.threshold) != thresholds[frame] || int'(entry.base_row) != base_rows[frame]
          || int'(entry.base_l1) != base_rows[frame] / 2 || int'(entry.base_l2) != base_rows[frame] / 4
          || int'(entry.base_g0) != base_rows[frame] / 4 || int'(entry.base_g1) != base_rows[frame] / 8
          || int'(entry.base_g2) != base_rows[frame] / 16) begin
        $display("ERROR: frame table entry of frame %0d differs", frame);
        errors++;
      end
    end

    $display("FIGURE input_cycles %0d", cycle);
    $display("INFO beats refused inside a frame %0d, longest aligner wait %0d, level writes behind engine 0 %0d, table full %0d cycles",
             refused_cycles, longest_wait, level_waits, table_full_cycles);
    $display("INFO level-1 ring full %0d cycles, level-2 ring full %0d cycles", level1_blocked, level2_blocked);
    $display("INFO band words written on released words %0d", released_writes);
    if (!mode_clash && !mode_starve && released_writes == 0) begin
      $display("ERROR: no band word was written on a released part of a needed row");
      errors++;
    end
    if (errors == 0 && timeout > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors%s)", errors, (timeout > 0) ? "" : ", timeout");
    end
    $finish;
  end

endmodule
