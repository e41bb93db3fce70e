kind = "block"
kit = "asap7"
# planned size: twice the 175,000 cells of the one-engine design at RTL freeze
cells = 350000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR drop (estimates)
[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram7_2048x39 = 3.0
fakeram_256x128 = 3.0

# clock by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports by mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_*"
modes = ["mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput at 6/ENGINES cycles per pixel, from the sustained workload
[[goal]]
figure = "engine_cycles_per_kpixel"
value = "bench_kpixel_cycles * bench_engines"
max = 6000

# memory test length
[[goal]]
figure = "bench_mbist_cycles"
max = 30000

# outline at 52% starting utilization of the frozen RTL's 83,200 um2 of cells and macros
[[goal]]
figure = "die_area_um2"
min = 157000
max = 166500
