kind = "block"
kit = "asap7"
cells = 240000                 # a ceiling, twice the planned 120,000 (one lane)

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375             # LPDDR5-8533 command clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 1.5 }   # each SRAM, for power and static IR

[[goal]]
figure = "bench_fold_cycles_per_point"
max = 1.0

[[goal]]
figure = "bench_lane_cycles_per_point"
max = 8.0

# L outline fixed at RTL freeze: the frozen netlist's 37,247 um2 at 46% starting
# utilization gives a 102,114 um2 bounding box (notch 40% W x 45% H)
[[goal]]
figure = "die_area_um2"
min = 101600
max = 102600
