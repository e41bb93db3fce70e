include = "signoff/kawarau_mc.limits.toml"
design = "design.json"
# About 240,000 instances after the tree: every tool gets four times its time-out.
patience = 4

# The flow's work folder; a round kept in a folder of its own is signed off with
# -D flow=build/flow_NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/kawarau_mc/base/1_2_yosys.v"
odb = "$flow/results/asap7/kawarau_mc/base/6_final.odb"
gds = "$flow/results/asap7/kawarau_mc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kawarau_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kawarau_mc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kawarau_mc_mbist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains to scan_in and scan_out"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is in the plan's south port list and is held by the shift SDC, but no logic needs it: every reset is synchronous, the clock gates take scan_en on their test enable, and there is no clock mux"
