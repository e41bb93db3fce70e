{
 "top": "rtl_repro",
 "files": [
  "tests/cases/rtl_repro/rtl_repro.sv",
  "tests/cases/rtl_repro/rtl_repro_stage.sv",
  "rtl/kmc_clock_gate.sv"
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
 "bench": null,
 "spec": null,
 "model": null,
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "tests/cases/rtl_repro/config.mk",
  "sdc": [
   "tests/cases/rtl_repro/rtl_repro.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
