{
 "top": "kawarau_mc",
 "files": [
  "rtl/kmc_pkg.sv",
  "rtl/kmc_flow_pkg.sv",
  "rtl/kawarau_mc.sv",
  "rtl/kmc_aligner.sv",
  "rtl/kmc_band_arbiter.sv",
  "rtl/kmc_clock_gate.sv",
  "rtl/kmc_control.sv",
  "rtl/kmc_cordic.sv",
  "rtl/kmc_demod.sv",
  "rtl/kmc_flow_cluster.sv",
  "rtl/kmc_flow_engine.sv",
  "rtl/kmc_flow_hessian.sv",
  "rtl/kmc_flow_iteration.sv",
  "rtl/kmc_flow_level.sv",
  "rtl/kmc_flow_point_buffer.sv",
  "rtl/kmc_flow_reciprocal.sv",
  "rtl/kmc_flow_reference.sv",
  "rtl/kmc_flow_schedule.sv",
  "rtl/kmc_flow_solve.sv",
  "rtl/kmc_flow_start.sv",
  "rtl/kmc_flow_stream.sv",
  "rtl/kmc_gridflow_arbiter.sv",
  "rtl/kmc_gridflow_stage.sv",
  "rtl/kmc_mbist.sv",
  "rtl/kmc_mbist_collar.sv",
  "rtl/kmc_mbist_controller.sv",
  "rtl/kmc_output_stage.sv",
  "rtl/kmc_pyramid.sv",
  "rtl/kmc_sram_2048x39.sv",
  "rtl/kmc_sram_256x128.sv",
  "rtl/kmc_sram_256x256.sv",
  "rtl/kmc_warp_cluster.sv",
  "rtl/kmc_warp_gridflow.sv",
  "rtl/kmc_warp_stream.sv",
  "rtl/kmc_warper.sv",
  "rtl/kmc_wtap_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kawarau_mc_tb",
  "files": [
   "tb/kawarau_mc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=frames",
   "+test=stalls +seed=1 +case=frames",
   "+test=stalls +seed=2 +case=clamps",
   "+test=clamps",
   "+test=opposed",
   "+test=narrow",
   "+test=smallest",
   "+test=reset +seed=3",
   "+test=mbist",
   "+test=mbist_fault +sram_fault=g_wtap[2]. +sram_fault_addr=37 +sram_fault_bit=100 +sram_fault_value=1 +fail_id=21",
   "+test=mbist_traffic +seed=4"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/kmc_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_2048x39",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/kawarau_mc_flow.sdc"
  ]
 },
 "goal": {
  "figure": "engine_cycles_per_kpixel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}