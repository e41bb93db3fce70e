{
 "top": "rtl_const",
 "files": [
  "tests/cases/rtl_const/rtl_const.sv",
  "tests/cases/rtl_const/rtl_const_retire.sv",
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
  "config": "tests/cases/rtl_const/config.mk",
  "sdc": [
   "tests/cases/rtl_const/rtl_const.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
