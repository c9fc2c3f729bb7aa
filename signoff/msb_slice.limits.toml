# Tungsten-MSB slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.8

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Die outline at RTL freeze: 84.618 x 188.46 um, its core at 53%
# utilization at start
[[goal]]
figure = "die_area_um2"
max = 15948
