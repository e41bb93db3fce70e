// Level-1 and level-2 work of engine 0, two grid points in flight.
module kmc_flow_level
  import kmc_flow_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ROW
  input  logic                     level_go,
  input  level_row_t               level_row,
  output logic                     active,
  output logic                     done,

  // LEVEL MACROS
  output logic [3:0]               lvl_valid,
  output logic [3:0][10:0]         lvl_addr,
  input  logic                     reference_valid,
  input  logic [10:0]              reference_addr,
  input  logic [3:0][38:0]         level_rdata,

  // REFERENCE UNIT
  output logic                     request_valid,
  output reference_request_t       request,
  input  logic                     request_ready,
  input  logic                     params_write,

  // DATAPATH ROWS (STAGE A)
  output logic                     window_valid,
  output logic                     window_first,
  output logic                     window_last,
  output logic [1:0]               window_sum,
  output logic [3:0]               window_tag,
  output logic [5:0][12:0]         window_top,
  output logic [5:0][12:0]         window_bottom,
  output logic [3:0]               window_fx,
  output logic [3:0]               window_fy,
  output logic [1:0]               window_buffer,
  output logic                     window_rotate,

  // SOLVE
  input  logic [2:0]               launch_tag,
  output flow_t                    launch_flow,
  output logic [1:0]               launch_buffer,
  output logic [1:0]               launch_level,
  input  logic                     solve_valid,
  input  logic [2:0]               solve_tag,
  input  flow_t                    solve_flow,
  input  logic                     solve_flag,

  // FINAL FLOWS
  output logic                     final_valid,
  output final_flow_t              final_flow,

  // START FLOWS FROM THE COARSER GRID ROW
  output logic [2:0]               start_req,
  output logic [2:0][7:0]          start_addr,
  input  logic [2:0]               start_grant,
  input  logic [2:0][127:0]        gf_rdata
);

  // ROW
  logic          row_clock;
  level_row_t    row_q;
  logic [6:0]    pairs;
  logic          odd;

  kmc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (level_go),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_q <= level_row;
  end

  assign pairs = 7'((row_q.points + 7'd1) >> 1);
  assign odd = row_q.points[0];

  // POINTS
  logic [6:0] requested_q;      // points sent to the reference unit
  logic [6:0] ready_q;          // points with their parameters written
  logic [6:0] completed_q;      // points with all three final flows out
  logic [1:0] final_count_q;    // finals of the oldest open point
  level_column_t request_x_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= active & (completed_q == row_q.points) & ~done;
      if (level_go) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
    end
  end

  assign request_valid = active & (requested_q < row_q.points) & (requested_q < completed_q + 7'd4);
  assign request.level_source = 1'b1;
  assign request.level2 = row_q.level2;
  assign request.buffer = requested_q[1:0];
  assign request.top = row_q.top;
  assign request.slot_y = row_q.slot_y;
  assign request.x_word = request_x_q.word;
  assign request.x_pixel = {2'b00, request_x_q.pixel};
  assign request.words = '0;
  assign request.last = row_q.last;

  always_ff @(posedge clk) begin
    if (!rst_n || level_go) begin
      requested_q <= '0;
      ready_q <= '0;
      completed_q <= '0;
      final_count_q <= '0;
      request_x_q <= '0;
    end else begin
      if (request_valid && request_ready) begin
        requested_q <= requested_q + 7'd1;
        request_x_q <= level_step(request_x_q, 4'd4);
      end
      if (params_write && active) begin
        ready_q <= ready_q + 7'd1;
      end
      if (final_valid) begin
        final_count_q <= (final_count_q == 2'd2) ? 2'd0 : final_count_q + 2'd1;
        completed_q <= completed_q + 7'(final_count_q == 2'd2);
      end
    end
  end

  // START FLOWS
  // One fetch serves both points of a pair, since cx = gx div 2 is the pair index.
  logic [6:0]    start_pair_q;      // pair of the fetched flows
  logic          start_valid_q;
  logic [2:0]    start_pending_q;   // request not yet granted
  logic [2:0]    start_data_q;      // data on gf_rdata this cycle
  logic [2:0]    start_wait_q;      // granted, data not yet taken
  flow_t [2:0]   start_flow_q;
  logic          start_used;
  logic [5:0]    start_word;
  logic [2:0]    start_point;

  assign start_word = div7({1'b0, start_pair_q});
  assign start_point = 3'(start_pair_q - 7'(start_word) * 7'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || level_go) begin
      start_pair_q <= '0;
      start_valid_q <= 1'b0;
      start_pending_q <= '0;
      start_wait_q <= '0;
      start_data_q <= '0;
    end else begin
      start_data_q <= start_pending_q & start_grant;
      if (start_used) begin
        start_valid_q <= 1'b0;
        start_pair_q <= start_pair_q + 7'd1;
      end else if (!start_valid_q && start_wait_q == 3'd0 && start_pending_q == 3'd0
                   && active && row_q.start_read && start_pair_q < pairs) begin
        start_pending_q <= 3'b111;
        start_wait_q <= 3'b111;
      end else begin
        start_pending_q <= start_pending_q & ~start_grant;
        start_wait_q <= start_wait_q & ~start_data_q;
        if (start_wait_q != 3'd0 && (start_wait_q & ~start_data_q) == 3'd0) begin
          start_valid_q <= 1'b1;
        end
      end
    end
  end

  // The address follows the pair a cycle later, and a request is raised at
  // least a cycle after the pair or the row changes, so the macro address
  // leaves a register.
  logic [7:0] start_addr_q;

  always_ff @(posedge clk) begin
    start_addr_q <= row_q.start_base + 8'(start_word);
  end

  for (genvar k = 0; k < 3; k++) begin : g_start
    logic start_clock;
    logic [17:0] point_bits;

    assign start_req[k] = start_pending_q[k];
    assign start_addr[k] = start_addr_q;
    assign point_bits = gf_rdata[k][18 * start_point +: 18];

    kmc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_data_q[k]),
      .test_enable (scan_en),
      .gated_clock (start_clock)
    );

    flow_t flow_q;

    always_ff @(posedge start_clock) begin
      flow_q.u <= {point_bits[8:0], 1'b0};
      flow_q.v <= {point_bits[15:10], 1'b0};
    end

    assign start_flow_q[k] = flow_q;
  end

  // PAIRS AND PHASES
  // A pair runs six phases of 18 cycles (A, B, A, B, A, B). Flow k of a phase
  // starts its offset step k cycles after the phase.
  logic [6:0]  pair_q;
  logic        running_q;
  logic [2:0]  phase_q;
  logic [4:0]  cycle_q;
  logic        pair_ready;
  logic        pair_start;
  logic        has_b;
  level_column_t pair_x_q;

  assign has_b = ~(odd & (pair_q + 7'd1 == pairs));
  assign pair_ready = active & (pair_q < pairs)
                    & (ready_q >= {pair_q[5:0], 1'b0} + (has_b ? 7'd2 : 7'd1))
                    & (~row_q.start_read | (start_valid_q & (start_pair_q == pair_q)));
  assign pair_start = ~running_q & pair_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || level_go) begin
      pair_q <= '0;
      running_q <= 1'b0;
      phase_q <= '0;
      cycle_q <= '0;
      pair_x_q <= '0;
    end else if (pair_start) begin
      running_q <= 1'b1;
      phase_q <= '0;
      cycle_q <= 5'd1;
    end else if (running_q) begin
      if (cycle_q == 5'd17) begin
        cycle_q <= '0;
        if (phase_q == 3'd5) begin
          running_q <= 1'b0;
          pair_q <= pair_q + 7'd1;
          pair_x_q <= level_step(pair_x_q, 4'd8);
        end else begin
          phase_q <= phase_q + 3'd1;
        end
      end else begin
        cycle_q <= cycle_q + 5'd1;
      end
    end
  end

  // OFFSET TRIGGER
  // The trigger and its selects are registered one cycle after the phase
  // counters decide them, so the offset step starts from flops. The solve
  // result of a flow is due in that later cycle.
  logic          next_trigger;
  logic [1:0]    next_k;
  logic          next_b;
  logic [1:0]    next_iteration;
  logic          trigger;
  logic [1:0]    trigger_k;
  logic          trigger_b;
  logic [1:0]    trigger_iteration;
  logic          trigger_valid;
  flow_t         trigger_flow;
  level_column_t trigger_x;

  assign next_trigger = (running_q | pair_start) & (cycle_q < 5'd3);
  assign next_k = pair_start ? 2'd0 : cycle_q[1:0];
  assign next_b = pair_start ? 1'b0 : phase_q[0];
  assign next_iteration = pair_start ? 2'd0 : 2'(phase_q >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n || level_go) begin
      trigger <= 1'b0;
    end else begin
      trigger <= next_trigger;
    end
  end

  always_ff @(posedge clk) begin
    trigger_k <= next_k;
    trigger_b <= next_b;
    trigger_iteration <= next_iteration;
    trigger_valid <= ~next_b | has_b;
    trigger_x <= next_b ? level_step(pair_x_q, 4'd4) : pair_x_q;
  end

  assign trigger_flow = (trigger_iteration == 2'd0) ? (row_q.start_read ? start_flow_q[trigger_k] : '0)
                                                     : solve_flow;
  assign start_used = trigger & (trigger_iteration == 2'd0) & trigger_b & (trigger_k == 2'd2)
                    & row_q.start_read;

  // TOKENS AND FLOWS PER POINT AND FLOW
  logic [1:0][2:0]       token_valid_q;
  logic [1:0][2:0][1:0]  token_iteration_q;
  logic [1:0][2:0][7:0]  token_gx_q;
  flow_t [1:0][2:0]      context_flow_q;

  for (genvar b = 0; b < 2; b++) begin : g_point
    for (genvar k = 0; k < 3; k++) begin : g_flow
      logic token_clock;

      kmc_clock_gate u_token_gate (
        .clk         (clk),
        .enable      ((trigger & (trigger_b == b) & (trigger_k == k)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clock (token_clock)
      );

      logic       valid_q;
      logic [1:0] iteration_q;
      logic [7:0] gx_q;
      flow_t      flow_q;

      always_ff @(posedge token_clock) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= trigger_valid;
        end
      end

      always_ff @(posedge token_clock) begin
        iteration_q <= trigger_iteration;
        gx_q <= {pair_q, 1'(b)};
        flow_q <= trigger_flow;
      end

      assign token_valid_q[b][k] = valid_q;
      assign token_iteration_q[b][k] = iteration_q;
      assign token_gx_q[b][k] = gx_q;
      assign context_flow_q[b][k] = flow_q;
    end
  end

  assign launch_flow = context_flow_q[launch_tag[2]][launch_tag[1:0]];
  assign launch_buffer = {token_gx_q[launch_tag[2]][launch_tag[1:0]][1], launch_tag[2]};
  assign launch_level = row_q.level2 ? 2'd2 : 2'd1;

  // FINALS
  logic [1:0] solve_k;
  logic       solve_b;

  assign solve_b = solve_tag[2];
  assign solve_k = solve_tag[1:0];
  assign final_valid = solve_valid & active & (token_iteration_q[solve_b][solve_k] == 2'd2)
                     & token_valid_q[solve_b][solve_k];
  assign final_flow.level = row_q.level2 ? 2'd2 : 2'd1;
  assign final_flow.gx = token_gx_q[solve_b][solve_k];
  assign final_flow.k = solve_k;
  assign final_flow.flow = solve_flow;
  assign final_flow.flag = solve_flag;

  // OFFSETS
  // Column clamping is split: the offset step finds each lane's word carry and
  // pixel, and the plan step adds the carry and clamps to the row.
  logic               offset_clock;
  logic               offset_valid_q;
  logic               offset_b_q;
  logic [3:0]         offset_fx_q;
  logic [3:0]         offset_fy_q;
  logic [5:0][3:0]    offset_slot_q;
  logic [6:0]         offset_word_q;
  logic [5:0][3:0]    offset_carry_q;
  logic [5:0][1:0]    offset_pixel_q;

  kmc_clock_gate u_ag0_gate (
    .clk         (clk),
    .enable      (trigger | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (!rst_n) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= trigger_valid;
    end
  end

  always_ff @(posedge offset_clock) begin
    logic signed [5:0] du;
    logic signed [2:0] dv;
    du = trigger_flow.u[9:4];
    dv = trigger_flow.v[6:4];
    offset_b_q <= trigger_b;
    offset_fx_q <= trigger_flow.u[3:0];
    offset_fy_q <= trigger_flow.v[3:0];
    for (int j = 0; j < 6; j++) begin
      logic signed [3:0] offset;
      offset = 4'(dv) - 4'sd2 + 4'(j);
      if (row_q.top && offset < 4'sd0) begin
        offset = 4'sd0;
      end
      offset_slot_q[j] <= row_q.level2 ? {1'b0, 3'(row_q.slot_y[2:0] + 3'(offset))}
                                       : slot_add(row_q.slot_y, 6'(offset));
    end
    offset_word_q <= trigger_x.word;
    for (int p = 0; p < 6; p++) begin
      logic signed [4:0] offset;
      logic signed [5:0] position;
      logic signed [3:0] carry;
      offset = 5'(du) - 5'sd2 + 5'(p);
      position = $signed({4'b0000, trigger_x.pixel}) + 6'(offset);
      carry = (position < -6'sd9) ? -4'sd4
            : (position < -6'sd6) ? -4'sd3
            : (position < -6'sd3) ? -4'sd2
            : (position < 6'sd0)  ? -4'sd1
            : (position < 6'sd3)  ? 4'sd0
            : (position < 6'sd6)  ? 4'sd1
            : (position < 6'sd9)  ? 4'sd2
            : (position < 6'sd12) ? 4'sd3
            : 4'sd4;
      offset_carry_q[p] <= carry;
      offset_pixel_q[p] <= 2'(position - 6'(carry) * 6'sd3);
    end
  end

  // ADDRESSES
  typedef struct packed {
    logic            valid;
    logic            b;
    logic [3:0]      fx;
    logic [3:0]      fy;
    logic [5:0][3:0] slot;
    logic [6:0]      first_word;
    logic [1:0]      last_word;      // words of a row less one
    logic [5:0][1:0] lane_word;
    logic [5:0][1:0] lane_pixel;
  } plan_t;

  plan_t               offset_plan;
  level_column_t [5:0] offset_column;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic signed [8:0] word;
      word = $signed({2'b00, offset_word_q}) + 9'($signed(offset_carry_q[p]));
      if (word < 9'sd0) begin
        offset_column[p].word = 7'd0;
        offset_column[p].pixel = 2'd0;
      end else if ((word > $signed({2'b00, row_q.last.word}))
                   || ((word == $signed({2'b00, row_q.last.word})) && (offset_pixel_q[p] > row_q.last.pixel))) begin
        offset_column[p] = row_q.last;
      end else begin
        offset_column[p].word = word[6:0];
        offset_column[p].pixel = offset_pixel_q[p];
      end
    end
    offset_plan.valid = offset_valid_q;
    offset_plan.b = offset_b_q;
    offset_plan.fx = offset_fx_q;
    offset_plan.fy = offset_fy_q;
    offset_plan.slot = offset_slot_q;
    offset_plan.first_word = offset_column[0].word;
    offset_plan.last_word = 2'(offset_column[5].word - offset_column[0].word);
    for (int p = 0; p < 6; p++) begin
      offset_plan.lane_word[p] = 2'(offset_column[p].word - offset_column[0].word);
      offset_plan.lane_pixel[p] = offset_column[p].pixel;
    end
  end

  // PER-FLOW SEQUENCES
  // Each flow k runs its phase from its offset step (cycle 0): plan at 1, reads from 3
  // to 20, lane map at 4, datapath context at 10 and window rows at 11 + 3j.
  logic [2:0][9:0] start_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        start_delay_q[k] <= {start_delay_q[k][8:0], trigger & (trigger_k == k)};
      end
    end
  end

  logic [2:0]            window_row_valid;
  logic [2:0][2:0]       window_row_index;
  plan_t [2:0]           window_plan;
  logic [2:0][2:0][5:0][12:0] lanes;
  logic [2:0]            read_valid;
  logic [2:0][10:0]      read_addr;

  for (genvar k = 0; k < 3; k++) begin : g_flow
    // plan
    logic  plan_clock;
    plan_t plan_q;

    kmc_clock_gate u_plan_gate (
      .clk         (clk),
      .enable      (start_delay_q[k][0]),
      .test_enable (scan_en),
      .gated_clock (plan_clock)
    );

    always_ff @(posedge plan_clock) begin
      plan_q <= offset_plan;
    end

    // reads
    logic [2:0] read_row_q;
    logic [1:0] read_word_q;
    logic       reading_q;
    logic       issue;
    logic [6:0] word;
    logic [3:0] slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading_q <= 1'b0;
        read_row_q <= '0;
        read_word_q <= '0;
      end else if (start_delay_q[k][0]) begin
        reading_q <= 1'b1;
        read_row_q <= '0;
        read_word_q <= '0;
      end else if (reading_q) begin
        read_word_q <= (read_word_q == 2'd2) ? 2'd0 : read_word_q + 2'd1;
        if (read_word_q == 2'd2) begin
          read_row_q <= read_row_q + 3'd1;
          reading_q <= read_row_q != 3'd5;
        end
      end
    end

    assign issue = reading_q & plan_q.valid & (read_word_q <= plan_q.last_word);
    assign word = plan_q.first_word + 7'(read_word_q);
    assign slot = plan_q.slot[read_row_q];
    assign read_valid[k] = issue;
    assign read_addr[k] = row_q.level2 ? {2'b11, slot[2:0], word[5:0]} : {slot, word};

    // data tags: access, data, capture
    logic [2:0]       tag_valid_q;
    logic [2:0][2:0]  tag_row_q;
    logic [2:0][1:0]  tag_word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid_q <= '0;
      end else begin
        tag_valid_q <= {tag_valid_q[1:0], issue};
      end
    end

    always_ff @(posedge clk) begin
      tag_row_q <= {tag_row_q[1:0], read_row_q};
      tag_word_q <= {tag_word_q[1:0], read_word_q};
    end

    logic             capture_clock;
    logic [2:0][12:0] capture_q;

    kmc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (tag_valid_q[1]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_q <= level_rdata[(k == 0) ? 0 : k + 1];
    end

    // lane map
    logic            map_clock;
    logic [5:0][1:0] map_word_q;
    logic [5:0][1:0] map_pixel_q;

    kmc_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (start_delay_q[k][3]),
      .test_enable (scan_en),
      .gated_clock (map_clock)
    );

    always_ff @(posedge map_clock) begin
      map_word_q <= plan_q.lane_word;
      map_pixel_q <= plan_q.lane_pixel;
    end

    // lanes, a ring of three rows
    logic [1:0] ring_row;

    assign ring_row = (tag_row_q[2] >= 3'd3) ? 2'(tag_row_q[2] - 3'd3) : tag_row_q[2][1:0];

    for (genvar r = 0; r < 3; r++) begin : g_ring
      for (genvar p = 0; p < 6; p++) begin : g_lane
        logic lane_clock;

        kmc_clock_gate u_lane_gate (
          .clk         (clk),
          .enable      (tag_valid_q[2] & (ring_row == r) & (tag_word_q[2] == map_word_q[p])),
          .test_enable (scan_en),
          .gated_clock (lane_clock)
        );

        logic [12:0] lane_q;

        always_ff @(posedge lane_clock) begin
          lane_q <= capture_q[map_pixel_q[p]];
        end

        assign lanes[k][r][p] = lane_q;
      end
    end

    // datapath context
    logic  window_clock;
    plan_t window_q;

    kmc_clock_gate u_dp_gate (
      .clk         (clk),
      .enable      (start_delay_q[k][9]),
      .test_enable (scan_en),
      .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
      window_q <= plan_q;
    end

    assign window_plan[k] = window_q;

    // window rows every third cycle from cycle 11
    logic [3:0] row_count_q;
    logic       rows_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_q <= 1'b0;
        row_count_q <= '0;
      end else if (start_delay_q[k][9]) begin
        rows_q <= 1'b1;
        row_count_q <= '0;
      end else if (rows_q) begin
        row_count_q <= row_count_q + 4'd1;
        rows_q <= row_count_q != 4'd12;
      end
    end

    assign window_row_valid[k] = rows_q & window_q.valid & ((row_count_q == 4'd0) | (row_count_q == 4'd3)
                          | (row_count_q == 4'd6) | (row_count_q == 4'd9) | (row_count_q == 4'd12));
    assign window_row_index[k] = 3'(row_count_q / 4'd3);
  end

  // STAGE A
  always_comb begin
    logic [1:0] k;
    logic [2:0] row;
    logic [1:0] top;
    logic [1:0] bottom;
    k = window_row_valid[1] ? 2'd1 : window_row_valid[2] ? 2'd2 : 2'd0;
    row = window_row_index[k];
    top = (row >= 3'd3) ? 2'(row - 3'd3) : row[1:0];
    bottom = (top == 2'd2) ? 2'd0 : top + 2'd1;
    window_valid = |window_row_valid;
    window_first = row == 3'd0;
    window_last = row == 3'd4;
    window_sum = k;
    window_tag = {1'b0, window_plan[k].b, k};
    window_top = lanes[k][top];
    window_bottom = lanes[k][bottom];
    window_fx = window_plan[k].fx;
    window_fy = window_plan[k].fy;
    window_buffer = {token_gx_q[window_plan[k].b][k][1], window_plan[k].b};
    window_rotate = k == 2'd2;
  end

  // LEVEL MACRO PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= '0;
    end else begin
      lvl_valid <= {read_valid[2], read_valid[1], reference_valid, read_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    lvl_addr <= {read_addr[2], read_addr[1], reference_addr, read_addr[0]};
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(trigger & trigger_valid & (trigger_iteration != 2'd0))
                   || (solve_valid & (solve_tag == {trigger_b, trigger_k})))
    else $error("level flow %0d of point %0d not solved before its next read", trigger_k, trigger_b);

endmodule
