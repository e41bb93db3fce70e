// Output stage with a registered beat at the port and three beats of room behind it.
module kmc_output_stage
  import kmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEATS FROM THE DEMODULATOR
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_sof,
  input  logic         beat_last,
  output logic         advance,       // the demodulator pipeline may move
  output logic         issue_ok,      // room for every beat a read can still bring

  // PORT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_sof,
  input  logic         out_hold,      // memory test running

  // PROGRESS
  output row_t         frames_out,
  output logic         empty
);

  // OCCUPANCY
  // advance and issue_ok come from registers only, so out_ready reaches
  // nothing but this stage. A read is started with two free places, because
  // its beat enters the pipeline three edges later.
  logic       head_valid_q;
  logic [1:0] count_q;        // beats behind the head
  logic [1:0] read_q;
  logic [1:0] write_q;
  logic       push;
  logic       pop;
  logic       head_load;
  logic       from_queue;
  logic       to_queue;

  assign advance = ~(head_valid_q & (count_q == 2'd3));
  assign issue_ok = ~head_valid_q | (count_q == 2'd0);
  assign push = advance & beat_valid;
  assign pop = out_valid & out_ready;
  assign head_load = ~head_valid_q | pop;
  assign from_queue = head_load & (count_q != 2'd0);
  assign to_queue = push & ~(head_load & (count_q == 2'd0));

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      head_valid_q <= head_load ? (from_queue | push) : head_valid_q;
      count_q <= count_q + 2'(to_queue) - 2'(from_queue);
      read_q <= from_queue ? next_slot(read_q) : read_q;
      write_q <= to_queue ? next_slot(write_q) : write_q;
    end
  end

  // QUEUE
  logic [2:0][65:0] queue;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic slot_clock;

    kmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_queue & (write_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    logic [65:0] entry_q;

    always_ff @(posedge slot_clock) begin
      entry_q <= {beat_last, beat_sof, beat_data};
    end

    assign queue[slot] = entry_q;
  end

  // HEAD
  logic        head_clock;
  logic [63:0] head_data_q;
  logic        head_sof_q;
  logic        head_last_q;

  kmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    {head_last_q, head_sof_q, head_data_q} <= from_queue ? queue[read_q]
                                                         : {beat_last, beat_sof, beat_data};
  end

  assign out_valid = head_valid_q & ~out_hold;
  assign out_data = head_data_q;
  // The head registers have no reset, so the frame marker is held low until a beat is loaded.
  assign out_sof = head_sof_q & head_valid_q;

  // FRAMES OUT
  // The count moves one cycle after the last beat is taken, which keeps
  // out_ready off the clock gate.
  logic frame_clock;
  logic frame_taken_q;
  row_t frames_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_taken_q <= 1'b0;
    end else begin
      frame_taken_q <= pop & head_last_q;
    end
  end

  kmc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_taken_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (!rst_n) begin
      frames_out_q <= '0;
    end else begin
      frames_out_q <= frames_out_q + 16'd1;
    end
  end

  assign frames_out = frames_out_q;
  assign empty = ~head_valid_q;

endmodule
