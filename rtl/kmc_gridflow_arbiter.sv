// Fixed-order arbiter of the three grid-flow macros.
module kmc_gridflow_arbiter (
  input  logic                clk,
  input  logic                rst_n,

  // STAGING WRITES, ALWAYS SERVED
  input  logic [2:0]          write_valid,
  input  logic [2:0][7:0]     write_addr,
  input  logic [2:0][127:0]   write_data,

  // START-FLOW READS
  input  logic [2:0]          level_req,
  input  logic [2:0][7:0]     level_addr,
  output logic [2:0]          level_grant,
  input  logic [2:0]          batch_req,
  input  logic [2:0][7:0]     batch_addr,
  output logic [2:0]          batch_grant,

  // WARPER READS
  input  logic [2:0]          wrp_gf_req,
  input  logic [2:0][7:0]     wrp_gf_addr,
  output logic [2:0]          wrp_gf_grant,

  // MACRO PORTS
  output logic [2:0]          gf_ce,
  output logic [2:0]          gf_we,
  output logic [2:0][7:0]     gf_addr,
  output logic [2:0][127:0]   gf_wdata
);

  for (genvar k = 0; k < 3; k++) begin : g_macro
    assign level_grant[k] = level_req[k] & ~write_valid[k];
    assign batch_grant[k] = batch_req[k] & ~write_valid[k] & ~level_req[k];
    assign wrp_gf_grant[k] = wrp_gf_req[k] & ~write_valid[k] & ~level_req[k] & ~batch_req[k];

    assign gf_ce[k] = write_valid[k] | level_req[k] | batch_req[k] | wrp_gf_req[k];
    assign gf_we[k] = write_valid[k];
    assign gf_addr[k] = write_valid[k] ? write_addr[k]
                      : level_req[k] ? level_addr[k]
                      : batch_req[k] ? batch_addr[k]
                      : wrp_gf_addr[k];
    assign gf_wdata[k] = write_data[k];

    // WARPER WAIT
    logic [2:0] wait_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_q <= '0;
      end else begin
        wait_q <= (wrp_gf_req[k] & ~wrp_gf_grant[k]) ? wait_q + 3'd1 : 3'd0;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) wait_q <= 3'd4)
      else $error("warper waited more than 4 cycles for grid-flow macro %0d", k);
  end

endmodule
