# Pinega-BSU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned 54,000 cells; the ceiling is twice that
cells = 108000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# clock pins, ahead of the cfg_* entry, which would otherwise bind cfg_clk
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_R"

# ports in functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bs_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port, and every port in scan shift: 40 % of its clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate and beamspace latency, from the workload run
[[goal]]
figure = "bench_subcarriers_per_cycle"
min = 1.0

[[goal]]
figure = "bench_beamspace_latency_cycles"
max = 9

# outline at RTL freeze: 54 % utilization at 2:1, die 135.54 x 271.08 um
[[goal]]
figure = "die_area_um2"
max = 36750
