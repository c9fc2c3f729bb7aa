# Tungsten-MSB top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Shader array write ports
[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Primitive assembly port
[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained rate of the reference meshlet
[[goal]]
figure = "bench_meshlet_cycles"
max = 210

# Die outline at RTL freeze: 523.26 x 261.63 um (2:1), built on slices
# whose core gives 53% utilization at start, with the band and strip above
[[goal]]
figure = "die_area_um2"
max = 136901
