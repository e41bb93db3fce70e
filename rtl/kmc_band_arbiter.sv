// Fixed-order arbiter of the twelve band macros.
module kmc_band_arbiter
  import kmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ENGINE READS
  input  logic [ENGINES-1:0][2:0]       eng_band_valid,
  input  logic [ENGINES-1:0][2:0][1:0]  eng_band_group,
  input  logic [ENGINES-1:0][2:0][7:0]  eng_band_addr,

  // ALIGNER WRITES
  input  logic [3:0]                    aln_wr_req,
  input  logic [3:0][1:0]               aln_wr_macro,
  input  logic [3:0][7:0]               aln_wr_addr,
  input  logic [3:0][255:0]             aln_wr_data,
  output logic [3:0]                    aln_wr_grant,

  // WARPER READS
  input  logic [5:0]                    wrp_band_req,
  input  logic [5:0][3:0]               wrp_band_macro,
  input  logic [5:0][7:0]               wrp_band_addr,
  output logic [5:0]                    wrp_band_grant,

  // PYRAMID READS
  input  logic [3:0]                    pyr_band_req,
  input  logic [3:0][1:0]               pyr_band_macro,
  input  logic [3:0][7:0]               pyr_band_addr,
  output logic [3:0]                    pyr_band_grant,

  // MACRO PORTS
  output logic [11:0]                   band_ce,
  output logic [11:0]                   band_we,
  output logic [11:0][7:0]              band_addr,
  output logic [11:0][255:0]            band_wdata
);

  logic [11:0]      aligner_won;
  logic [11:0]      pyramid_won;
  logic [11:0][5:0] warper_won;

  for (genvar macro = 0; macro < 12; macro++) begin : g_macro
    localparam int GROUP = macro / 3;
    localparam int SLOT = macro % 3;

    // REQUESTS ON THIS MACRO
    logic [ENGINES-1:0]      engine_hit;
    logic [ENGINES-1:0][7:0] engine_slot_addr;
    logic                    aligner_hit;
    logic [5:0]              warper_hit;
    logic                    pyramid_hit;
    logic                    engine_busy;
    logic                    warper_busy;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
      assign engine_hit[engine] = eng_band_valid[engine][SLOT]
                                & (eng_band_group[engine][SLOT] == 2'(GROUP));
      assign engine_slot_addr[engine] = eng_band_addr[engine][SLOT];
    end

    for (genvar stream = 0; stream < 6; stream++) begin : g_stream
      assign warper_hit[stream] = wrp_band_req[stream] & (wrp_band_macro[stream] == 4'(macro));
    end

    assign aligner_hit = aln_wr_req[GROUP] & (aln_wr_macro[GROUP] == 2'(SLOT));
    assign pyramid_hit = pyr_band_req[GROUP] & (pyr_band_macro[GROUP] == 2'(SLOT));
    assign engine_busy = |engine_hit;
    assign warper_busy = |warper_hit;

    // ORDER
    // Both rows of a warper pair land on one macro where the border clamp
    // folds them onto one row, so the lower stream goes first.
    logic [5:0] warper_first;

    always_comb begin
      warper_first = '0;
      for (int stream = 5; stream >= 0; stream--) begin
        if (warper_hit[stream]) begin
          warper_first = '0;
          warper_first[stream] = 1'b1;
        end
      end
    end

    assign aligner_won[macro] = aligner_hit & ~engine_busy;
    assign warper_won[macro] = (engine_busy | aligner_hit) ? 6'd0 : warper_first;
    assign pyramid_won[macro] = pyramid_hit & ~engine_busy & ~aligner_hit & ~warper_busy;

    // ADDRESS
    logic [7:0] engine_addr;
    logic [7:0] warper_addr;

    always_comb begin
      engine_addr = '0;
      for (int engine = ENGINES - 1; engine >= 0; engine--) begin
        if (engine_hit[engine]) begin
          engine_addr = engine_slot_addr[engine];
        end
      end
    end

    always_comb begin
      warper_addr = '0;
      for (int stream = 0; stream < 6; stream++) begin
        warper_addr = warper_addr | ({8{warper_first[stream]}} & wrp_band_addr[stream]);
      end
    end

    assign band_ce[macro] = engine_busy | aligner_hit | warper_busy | pyramid_hit;
    assign band_we[macro] = aligner_won[macro];
    assign band_addr[macro] = engine_busy ? engine_addr
                            : aligner_hit ? aln_wr_addr[GROUP]
                            : warper_busy ? warper_addr
                            : pyr_band_addr[GROUP];
    assign band_wdata[macro] = aln_wr_data[GROUP];

    // ONE ENGINE A MACRO
    if (ENGINES > 1) begin : g_engine_check
      assert property (@(posedge clk) disable iff (!rst_n) (engine_hit & (engine_hit - 1'b1)) == '0)
        else $error("two engines address band macro %0d in one cycle", macro);
    end
  end

  // GRANTS
  always_comb begin
    aln_wr_grant = '0;
    pyr_band_grant = '0;
    wrp_band_grant = '0;
    for (int macro = 0; macro < 12; macro++) begin
      aln_wr_grant[macro / 3] = aln_wr_grant[macro / 3] | aligner_won[macro];
      pyr_band_grant[macro / 3] = pyr_band_grant[macro / 3] | pyramid_won[macro];
      wrp_band_grant = wrp_band_grant | warper_won[macro];
    end
  end

endmodule
