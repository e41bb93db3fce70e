module kawarau_mc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS      = 1 << 18;
  localparam int PROGRESS_LIMIT = 20000;   // cycles without any transfer
  localparam int MBIST_LIMIT    = 30000;
  localparam int TAIL_CYCLES    = 1000;
  localparam int HOLD_CYCLES    = 500;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [95:0] in_data;
  logic        in_config;
  logic        in_sof;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_sof;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic [4:0]  mbist_fail_id;

  kawarau_mc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_config     (in_config),
    .in_sof        (in_sof),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_fail_id (mbist_fail_id)
  );

  // RUN SETTINGS
  string test_name;
  string case_root;
  int    seed;
  real   period_ns;
  int    max_cycles;
  int    expected_fail_id;
  int    error_limit;
  logic  finished;
  string only_case;

  // CASE DATA
  // Word 0 of each file is the beat count, so beat n sits at word n + 1.
  logic [99:0] input_words [MAX_WORDS];
  logic [67:0] expect_words [MAX_WORDS];
  int          input_count;
  int          expect_count;
  string       case_label;

  // BENCH STATE
  int     cycle_count;
  int     error_count;
  int     progress_count;
  int     input_index;             // next beat of the case to offer
  int     output_index;            // next expected beat
  int     output_cycle [MAX_WORDS];
  realtime output_time [MAX_WORDS];

  // STIMULUS CONTROLS
  typedef enum int {STEADY, RANDOM} pattern_t;

  pattern_t valid_pattern;
  pattern_t ready_pattern;
  logic     feeding;
  logic     force_offer;           // offer the next beat in the very next cycle
  logic     extra_offer;           // keep offering a frame start once the case is used up
  logic     mbist_level;
  int       mbist_left;            // cycles of mbist_start high on top of mbist_level
  int       reset_left;
  int       ready_low_left;
  logic     offering_extra;
  logic [97:0] extra_beat;

  // SAMPLED EDGE
  logic edge_reset;
  logic in_fire;
  logic out_fire;
  logic reset_seen;
  logic after_reset;               // the last edge had rst_n low
  logic after_release;             // the last edge was the first with rst_n high
  logic out_pending;
  logic [63:0] held_data;
  logic held_sof;

  // HANDSHAKE STATISTICS
  int input_waits;                 // cycles with in_valid high and in_ready low
  int output_waits;                // cycles with out_valid high and out_ready low
  int ready_low_run;
  int ready_low_longest;

  // FRAME TRACKER
  int     pending_width;
  int     pending_height;
  logic   frame_open;
  int     frame_pixels;            // pixels of the open frame so far
  int     frame_size;
  int     frames_accepted;
  int     frame_sizes [64];
  longint expected_total;          // output beats owed since reset
  longint outputs_since_reset;

  // MEMORY TEST STATE
  logic   mbist_requested;
  logic   input_closed;
  logic   output_closed;
  logic   done_seen;
  int     request_cycle;
  int     drained_cycle;
  int     done_cycle;
  logic   held_fail;
  logic [4:0] held_fail_id;

  // RANDOM SOURCE
  // The bench keeps its own generator, so a run repeats from its seed alone.
  logic [63:0] random_state;
  int          valid_left;
  int          valid_kind;
  int          ready_left;
  int          ready_kind;

  function automatic int unsigned random_word();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Stretches of high, low and noisy cycles, with a rare long low stretch.
  function automatic logic stretch_bit(ref int left, ref int kind, input int long_min,
                                       input int long_max, input int long_per_mille);
    int unsigned noise;
    if (left == 0) begin
      int pick;
      pick = random_range(0, 999);
      if (pick < long_per_mille) begin
        kind = 3;
        left = random_range(long_min, long_max);
      end else if (pick < 400) begin
        kind = 0;
        left = random_range(1, 64);
      end else if (pick < 700) begin
        kind = 1;
        left = random_range(1, 24);
      end else begin
        kind = 2;
        left = random_range(16, 256);
      end
    end
    left--;
    noise = random_word();
    case (kind)
      0: return 1'b1;
      2: return noise[7];
      default: return 1'b0;
    endcase
  endfunction

  // REPORTING
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("handshake: %0d input waits, %0d output waits, longest out_ready low %0d cycles",
             input_waits, output_waits, ready_low_longest);
    $display("FIGURE cycles %0d", cycle_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  task automatic error(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle_count, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic fatal(string message);
    error_count++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle_count, message);
    finish_run();
  endtask

  // CASE FILES
  task automatic load_case(string name, string input_file, string expect_file);
    string path;

    input_words[0] = '1;
    path = {case_root, "/", name, "/", input_file};
    $readmemh(path, input_words);
    if (input_words[0] >= 100'(MAX_WORDS)) begin
      fatal({"cannot use ", path});
    end
    input_count = int'(input_words[0]);

    expect_words[0] = '1;
    path = {case_root, "/", name, "/", expect_file};
    $readmemh(path, expect_words);
    if (expect_words[0] >= 68'(MAX_WORDS)) begin
      fatal({"cannot use ", path});
    end
    expect_count = int'(expect_words[0]);

    case_label = {name, "/", expect_file};
    input_index = 0;
    output_index = 0;
    $display("case %s/%s: %0d input beats, %0d output beats", name, input_file, input_count,
             expect_count);
  endtask

  // FRAME TRACKING
  task automatic tracker_clear();
    pending_width = 640;
    pending_height = 480;
    frame_open = 1'b0;
    frame_pixels = 0;
    frame_size = 0;
    frames_accepted = 0;
    expected_total = 0;
    outputs_since_reset = 0;
  endtask

  task automatic tracker_accept(logic is_config, logic is_start, logic [95:0] data);
    int width;
    int height;
    if (is_config) begin
      width = int'(data[9:0]);
      height = int'(data[18:10]);
      if (width >= 80 && width <= 640 && width % 40 == 0 &&
          height >= 32 && height <= 480 && height % 16 == 0) begin
        pending_width = width;
        pending_height = height;
      end
    end else if (frame_open) begin
      frame_pixels++;
      if (frame_pixels == frame_size) begin
        frame_open = 1'b0;
      end
    end else if (is_start) begin
      frame_open = 1'b1;
      frame_pixels = 1;
      frame_size = pending_width * pending_height;
      if (frames_accepted < 64) begin
        frame_sizes[frames_accepted] = frame_size;
      end
      frames_accepted++;
      expected_total += longint'(frame_size);
    end
  endtask

  // DRIVE
  // Inputs change at the falling edge, half a cycle away from the edge that samples them.
  task automatic drive();
    logic hold;
    logic offer;
    logic [97:0] beat;

    hold = in_valid && !in_fire && !edge_reset;

    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
    end

    mbist_start = mbist_level || mbist_left > 0;
    if (mbist_left > 0) begin
      mbist_left--;
    end

    if (!hold) begin
      offer = 1'b0;
      offering_extra = 1'b0;
      if (feeding && input_index < input_count) begin
        offer = force_offer || valid_pattern == STEADY ||
                stretch_bit(valid_left, valid_kind, 200, 2000, 2);
        beat = input_words[input_index + 1][97:0];
      end else if (extra_offer) begin
        offer = 1'b1;
        offering_extra = 1'b1;
        beat = extra_beat;
      end
      force_offer = 1'b0;
      in_valid = offer;
      if (offer) begin
        in_config = beat[97];
        in_sof = beat[96];
        in_data = beat[95:0];
      end else if (valid_pattern == RANDOM) begin
        in_config = random_word() % 2 == 1;
        in_sof = random_word() % 2 == 1;
        in_data = {random_word(), random_word(), random_word()};
      end
    end

    if (ready_low_left > 0) begin
      out_ready = 1'b0;
      ready_low_left--;
    end else if (ready_pattern == STEADY) begin
      out_ready = 1'b1;
    end else begin
      out_ready = stretch_bit(ready_left, ready_kind, 400, 3000, 3);
    end
  endtask

  // MONITOR
  // Called a quarter cycle before each rising edge, with every signal settled.
  task automatic monitor();
    logic release_edge;
    in_fire = 1'b0;
    out_fire = 1'b0;

    // The units take rst_n through a register, so they are cleared at the
    // first edge with rst_n high, and nothing is accepted there either.
    release_edge = reset_seen && after_reset && rst_n;
    if (reset_seen && after_release && in_ready) begin
      error("in_ready high in the cycle after the first edge with rst_n high");
    end
    after_release = release_edge;

    // first cycle after a reset edge, in reset or not
    if (reset_seen && after_reset) begin
      if (in_ready) begin
        error("in_ready high in the cycle after a reset edge");
      end
      if (out_valid) begin
        error("out_valid high in the cycle after a reset edge");
      end
      if (mbist_done || mbist_fail || mbist_fail_id != 0) begin
        error($sformatf("memory test result not cleared by reset: done %0d fail %0d id %0d",
                        mbist_done, mbist_fail, mbist_fail_id));
      end
    end
    after_reset = 1'b0;

    edge_reset = !rst_n;
    if (!rst_n) begin
      reset_seen = 1'b1;
      after_reset = 1'b1;
      out_pending = 1'b0;
      tracker_clear();
      mbist_requested = 1'b0;
      input_closed = 1'b0;
      output_closed = 1'b0;
      done_seen = 1'b0;
      return;
    end

    // Nothing is judged before the first reset has acted.
    if (!reset_seen) begin
      return;
    end

    // output held under back-pressure
    if (out_pending) begin
      if (!out_valid) begin
        error($sformatf("output beat %0d withdrawn while out_ready was low", output_index));
      end else if (out_data != held_data || out_sof != held_sof) begin
        error($sformatf("output beat %0d changed while out_ready was low: sof %0d data %h, then sof %0d data %h",
                        output_index, held_sof, held_data, out_sof, out_data));
      end
    end
    out_pending = out_valid && !out_ready;
    if (out_pending) begin
      output_waits++;
    end
    if (in_valid && !in_ready) begin
      input_waits++;
    end
    if (out_ready) begin
      ready_low_run = 0;
    end else begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) begin
        ready_low_longest = ready_low_run;
      end
    end
    held_data = out_data;
    held_sof = out_sof;

    // output beats
    if (out_valid && output_closed) begin
      error("out_valid high after the last beat before the memory test");
    end
    if (out_valid && out_ready) begin
      out_fire = 1'b1;
      if (output_index >= expect_count) begin
        error($sformatf("extra output beat %0d (%s holds %0d): sof %0d data %h", output_index,
                        case_label, expect_count, out_sof, out_data));
      end else if ({out_sof, out_data} != expect_words[output_index + 1][64:0]) begin
        error($sformatf("output beat %0d of %s: expected sof %0d data %h, got sof %0d data %h",
                        output_index, case_label, expect_words[output_index + 1][64],
                        expect_words[output_index + 1][63:0], out_sof, out_data));
      end
      output_cycle[output_index] = cycle_count;
      output_time[output_index] = $realtime;
      output_index++;
      outputs_since_reset++;
    end

    // input beats
    if (input_closed && in_ready) begin
      error("in_ready high after a memory test request once the frame had ended");
    end
    if (in_valid && in_ready) begin
      in_fire = 1'b1;
      tracker_accept(in_config, in_sof, in_data);
      if (!offering_extra) begin
        input_index++;
      end
    end

    if (in_fire || out_fire) begin
      progress_count = 0;
    end else begin
      progress_count++;
    end

    // memory test
    if (mbist_done && !done_seen) begin
      if (!mbist_requested) begin
        error("mbist_done high with no request since reset");
      end else if (!output_closed) begin
        error("mbist_done high before every accepted frame had left");
      end
      done_seen = 1'b1;
      done_cycle = cycle_count;
      held_fail = mbist_fail;
      held_fail_id = mbist_fail_id;
    end else if (done_seen) begin
      if (!mbist_done || mbist_fail != held_fail || mbist_fail_id != held_fail_id) begin
        error($sformatf("memory test result changed before reset: done %0d fail %0d id %0d",
                        mbist_done, mbist_fail, mbist_fail_id));
      end
    end else if (mbist_fail || mbist_fail_id != 0) begin
      error($sformatf("mbist_fail %0d, mbist_fail_id %0d before mbist_done", mbist_fail,
                      mbist_fail_id));
    end
    if (!mbist_fail && mbist_fail_id != 0) begin
      error($sformatf("mbist_fail_id %0d with mbist_fail low", mbist_fail_id));
    end

    if (mbist_start && !mbist_requested && !release_edge) begin
      mbist_requested = 1'b1;
      request_cycle = cycle_count;
    end
    if (mbist_requested && !frame_open) begin
      input_closed = 1'b1;
    end
    if (input_closed && !output_closed && outputs_since_reset == expected_total) begin
      output_closed = 1'b1;
      drained_cycle = cycle_count;
    end
  endtask

  // CYCLE
  task automatic cycle();
    @(negedge clk);
    drive();
    #(period_ns / 4.0);
    cycle_count++;
    monitor();
    if (cycle_count > max_cycles) begin
      fatal($sformatf("watchdog: %0d cycles", max_cycles));
    end
  endtask

  task automatic reset_block(int length);
    reset_left = length;
    repeat (length) cycle();
  endtask

  // CASE RUNS
  task automatic feed_case(pattern_t valid_mode, pattern_t ready_mode);
    valid_pattern = valid_mode;
    ready_pattern = ready_mode;
    feeding = 1'b1;
    progress_count = 0;
    while (input_index < input_count || output_index < expect_count) begin
      cycle();
      if (progress_count > PROGRESS_LIMIT) begin
        fatal($sformatf("no transfer for %0d cycles at input beat %0d of %0d, output beat %0d of %0d (%s)",
                        PROGRESS_LIMIT, input_index, input_count, output_index, expect_count,
                        case_label));
      end
    end
    feeding = 1'b0;

    // Any further beat is an extra one, and out_ready stays high to take it.
    ready_pattern = STEADY;
    repeat (TAIL_CYCLES) cycle();

    if (expected_total != longint'(expect_count)) begin
      error($sformatf("%s: the accepted frames owe %0d output beats, the file holds %0d", case_label,
                      expected_total, expect_count));
    end
  endtask

  task automatic run_case(string name, pattern_t valid_mode, pattern_t ready_mode);
    load_case(name, "input.hex", "expected.hex");
    feed_case(valid_mode, ready_mode);
  endtask

  task automatic wait_done(int limit, int from_cycle);
    while (!done_seen) begin
      cycle();
      if (cycle_count - from_cycle > limit) begin
        fatal($sformatf("mbist_done not high %0d cycles after cycle %0d", limit, from_cycle));
      end
    end
  endtask

  // TESTS
  // Output cycles per 1,000 pixels in steady state, from the middle of the
  // first frame to the middle of the second.
  task automatic measure_rate(string figure, output int first, output int last);
    longint span;
    longint beats;

    if (frames_accepted < 2) begin
      fatal({case_label, " holds fewer than two frames"});
    end
    first = frame_sizes[0] / 2;
    last = frame_sizes[0] + frame_sizes[1] / 2;
    span = longint'(output_cycle[last]) - longint'(output_cycle[first]);
    beats = longint'(last) - longint'(first);
    $display("FIGURE %s %0d", figure, (span * 1000 + beats / 2) / beats);
  endtask

  task automatic test_workload();
    int first;
    int last;

    reset_block(4);
    run_case("workload", STEADY, STEADY);
    measure_rate("kpixel_cycles", first, last);
    $display("FIGURE engines %0d", kmc_pkg::ENGINES);
    $display("FIGURE steady_from_ns %0d", longint'(output_time[first]));
    $display("FIGURE steady_to_ns %0d", longint'(output_time[last]));
  endtask

  // Neighbouring grid points at the clamp with opposite flows, so the warper
  // needs new band words at almost every pixel. The rate from the middle of
  // frame 0 to the middle of frame 1 must keep 6 / ENGINES cycles a pixel.
  task automatic test_opposed();
    int first;
    int last;
    int rate;
    int limit;

    reset_block(4);
    run_case("opposed", STEADY, STEADY);
    measure_rate("opposed_kpixel_cycles", first, last);
    rate = int'(((longint'(output_cycle[last]) - longint'(output_cycle[first])) * 1000 + (last - first) / 2)
                / (last - first));
    limit = 6000 / kmc_pkg::ENGINES;
    $display("opposed at ENGINES = %0d: frames 0 and 1, %0d cycles per 1,000 pixels, limit %0d",
             kmc_pkg::ENGINES, rate, limit);
    if (rate > limit) begin
      error($sformatf("opposed takes %0d cycles per 1,000 pixels, more than %0d at ENGINES = %0d", rate,
                      limit, kmc_pkg::ENGINES));
    end
  endtask

  // Output cycles per 1,000 pixels between the middle beats of each pair of
  // consecutive frames, from frame 1 on, so the fill of frame 0 is left out.
  task automatic measure_pairs(string figure, output int worst);
    int     middle [64];
    longint start;
    longint span;
    longint beats;
    int     rate;

    if (frames_accepted < 3 || frames_accepted > 64) begin
      fatal($sformatf("%s holds %0d frames, the rate needs 3 to 64", case_label, frames_accepted));
    end
    start = 0;
    for (int frame = 0; frame < frames_accepted; frame++) begin
      middle[frame] = int'(start) + frame_sizes[frame] / 2;
      start += longint'(frame_sizes[frame]);
    end

    worst = 0;
    for (int frame = 1; frame + 1 < frames_accepted; frame++) begin
      span = longint'(output_cycle[middle[frame + 1]]) - longint'(output_cycle[middle[frame]]);
      beats = longint'(middle[frame + 1]) - longint'(middle[frame]);
      rate = int'((span * 1000 + beats / 2) / beats);
      $display("frames %0d and %0d: %0d cycles per 1,000 pixels", frame, frame + 1, rate);
      if (rate > worst) begin
        worst = rate;
      end
    end
    $display("FIGURE %s %0d", figure, worst);
  endtask

  // Frames back to back with in_valid and out_ready high throughout. Every
  // pair of frames must keep 6 / ENGINES cycles a pixel.
  task automatic test_rate(string name);
    int worst;
    int limit;

    reset_block(4);
    run_case(name, STEADY, STEADY);
    measure_pairs({name, "_kpixel_cycles"}, worst);
    limit = 6000 / kmc_pkg::ENGINES;
    $display("%s at ENGINES = %0d: worst pair %0d cycles per 1,000 pixels, limit %0d", name,
             kmc_pkg::ENGINES, worst, limit);
    if (worst > limit) begin
      error($sformatf("%s takes %0d cycles per 1,000 pixels, more than %0d at ENGINES = %0d", name,
                      worst, limit, kmc_pkg::ENGINES));
    end
  endtask

  task automatic test_stalls();
    if (only_case != "" && only_case != "frames" && only_case != "workload" &&
        only_case != "clamps") begin
      fatal({"test stalls has no case '", only_case, "'"});
    end
    if (only_case == "" || only_case == "frames") begin
      reset_block(2);
      run_case("frames", RANDOM, RANDOM);
    end
    if (only_case == "" || only_case == "workload") begin
      reset_block(1);
      run_case("workload", RANDOM, RANDOM);
    end
    if (only_case == "clamps") begin
      reset_block(1);
      run_case("clamps", RANDOM, RANDOM);
    end
  endtask

  task automatic test_reset();
    int reset_point;
    longint outputs_before;

    // The first rising edge of the run is the only one with rst_n low, so
    // the block leaves its power-up state through one reset edge. mbist_start
    // is high there and at the release edge, and neither may take a request.
    reset_seen = 1'b1;
    after_reset = 1'b1;
    mbist_left = 1;
    load_case("reset", "input_a.hex", "expected_a.hex");
    force_offer = 1'b1;
    reset_point = random_range(input_count / 2, input_count - 2);
    valid_pattern = RANDOM;
    ready_pattern = RANDOM;
    feeding = 1'b1;
    progress_count = 0;

    // one-cycle reset in mid-frame, with an output beat held back
    while (input_index < reset_point || !(out_valid && !out_ready)) begin
      cycle();
      if (progress_count > PROGRESS_LIMIT) begin
        fatal($sformatf("no transfer for %0d cycles at input beat %0d of %s", PROGRESS_LIMIT,
                        input_index, case_label));
      end
    end
    outputs_before = outputs_since_reset;
    ready_low_left = 1;
    mbist_left = 2;
    reset_left = 1;
    cycle();
    $display("reset after %0d input beats and %0d output beats, with a beat held at the output", input_index,
             outputs_before);
    if (outputs_before == 0) begin
      error("no output before the reset, so the prefix check saw nothing");
    end

    // second segment offered from the first cycle after reset
    load_case("reset", "input.hex", "expected.hex");
    force_offer = 1'b1;
    feed_case(RANDOM, RANDOM);

    // one-cycle reset while the memory test runs, then traffic from the first cycle
    mbist_level = 1'b1;
    cycle();
    mbist_level = 1'b0;
    while (!output_closed) begin
      cycle();
    end
    repeat (random_range(200, 3000)) cycle();
    if (done_seen) begin
      error("memory test finished before the reset that should cut it short");
    end
    $display("reset %0d cycles after the memory test request", cycle_count - request_cycle);
    reset_block(1);
    load_case("smallest", "input.hex", "expected.hex");
    force_offer = 1'b1;
    feed_case(STEADY, STEADY);
  endtask

  task automatic test_mbist();
    reset_block(3);
    repeat (10) cycle();

    // a request of one cycle, then input offered throughout
    mbist_level = 1'b1;
    cycle();
    mbist_level = 1'b0;
    extra_offer = 1'b1;
    ready_pattern = RANDOM;
    wait_done(MBIST_LIMIT, request_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - request_cycle);
    if (mbist_fail) begin
      error($sformatf("mbist_fail high with no fault, mbist_fail_id %0d", mbist_fail_id));
    end

    // A second request is ignored and the result holds.
    mbist_level = 1'b1;
    repeat (HOLD_CYCLES) cycle();
    mbist_level = 1'b0;
    extra_offer = 1'b0;

    // function after reset
    reset_block(1);
    run_case("smallest", STEADY, STEADY);
  endtask

  task automatic test_mbist_fault();
    reset_block(3);
    repeat (10) cycle();
    mbist_level = 1'b1;
    cycle();
    extra_offer = 1'b1;
    wait_done(MBIST_LIMIT, request_cycle);
    $display("memory test with a fault: %0d cycles, fail %0d, id %0d", done_cycle - request_cycle,
             mbist_fail, mbist_fail_id);
    if (!mbist_fail) begin
      error("mbist_fail low with a fault planted");
    end else if (int'(mbist_fail_id) != expected_fail_id) begin
      error($sformatf("mbist_fail_id %0d, expected %0d", mbist_fail_id, expected_fail_id));
    end
    repeat (HOLD_CYCLES) cycle();

    // One cycle of reset, so the result is still held inside when the monitor
    // checks the ports in the cycle after the edge.
    reset_block(1);
    repeat (10) cycle();
  endtask

  task automatic test_mbist_traffic();
    int request_point;

    reset_block(3);
    load_case("smallest", "input.hex", "expected.hex");
    valid_pattern = STEADY;
    ready_pattern = RANDOM;
    feeding = 1'b1;
    progress_count = 0;
    while (!(frame_open && frames_accepted == 1 && frame_pixels >= frame_size / 4)) begin
      cycle();
      if (progress_count > PROGRESS_LIMIT) begin
        fatal("no transfer before the first frame");
      end
    end

    // request in the middle of the frame, with the output held back
    request_point = random_range(frame_size / 4, frame_size * 3 / 4);
    while (frame_pixels < request_point) begin
      cycle();
      if (progress_count > PROGRESS_LIMIT) begin
        fatal("no transfer inside the first frame");
      end
    end
    mbist_level = 1'b1;
    ready_low_left = 1500;
    $display("memory test requested after pixel %0d of frame %0d", frame_pixels, frames_accepted);

    while (!output_closed) begin
      cycle();
      if (input_index >= input_count) begin
        extra_offer = 1'b1;
      end
      if (progress_count > PROGRESS_LIMIT) begin
        fatal($sformatf("no transfer for %0d cycles after the request, output beat %0d of %0d",
                        PROGRESS_LIMIT, output_index, expected_total));
      end
    end
    if (frames_accepted != 1) begin
      error($sformatf("%0d frames accepted, expected only the first", frames_accepted));
    end
    $display("frame drained at cycle %0d, %0d cycles after the request", drained_cycle,
             drained_cycle - request_cycle);

    wait_done(MBIST_LIMIT, drained_cycle);
    $display("memory test done %0d cycles after the drain", done_cycle - drained_cycle);
    if (mbist_fail) begin
      error($sformatf("mbist_fail high with no fault, mbist_fail_id %0d", mbist_fail_id));
    end
    repeat (HOLD_CYCLES) cycle();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    if (!$value$plusargs("fail_id=%d", expected_fail_id)) begin
      expected_fail_id = 7;
    end
    if (!$value$plusargs("case=%s", only_case)) begin
      only_case = "";
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 10;
    end
    random_state = 64'(seed) ^ 64'h9e3779b97f4a7c15;
    void'(random_word());

    // idle port values
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_config = 1'b0;
    in_sof = 1'b0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mbist_start = test_name == "reset";

    finished = 1'b0;
    cycle_count = 0;
    error_count = 0;
    progress_count = 0;
    input_waits = 0;
    output_waits = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    input_index = 0;
    output_index = 0;
    input_count = 0;
    expect_count = 0;
    case_label = "none";
    valid_pattern = STEADY;
    ready_pattern = STEADY;
    feeding = 1'b0;
    force_offer = 1'b0;
    extra_offer = 1'b0;
    mbist_level = 1'b0;
    reset_left = 0;
    mbist_left = 0;
    ready_low_left = 0;
    offering_extra = 1'b0;
    extra_beat = {1'b0, 1'b1, 96'h0};
    edge_reset = 1'b0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    reset_seen = 1'b0;
    after_reset = 1'b0;
    after_release = 1'b0;
    out_pending = 1'b0;
    valid_left = 0;
    valid_kind = 0;
    ready_left = 0;
    ready_kind = 0;
    tracker_clear();
    mbist_requested = 1'b0;
    input_closed = 1'b0;
    output_closed = 1'b0;
    done_seen = 1'b0;
    request_cycle = 0;
    drained_cycle = 0;
    done_cycle = 0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":      test_workload();
      "opposed":       test_opposed();
      "rate":          test_rate("rate");
      "narrow":        test_rate("narrow");
      "wide":          test_rate("wide");
      "frames": begin
        reset_block(4);
        run_case("frames", STEADY, STEADY);
      end
      "stalls":        test_stalls();
      "clamps": begin
        reset_block(4);
        run_case("clamps", STEADY, STEADY);
      end
      "smallest": begin
        reset_block(4);
        run_case("smallest", STEADY, STEADY);
      end
      "reset":         test_reset();
      "mbist":         test_mbist();
      "mbist_fault":   test_mbist_fault();
      "mbist_traffic": test_mbist_traffic();
      default:         error({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
