# Indexer slice: limits of the specification

kind = "block"
kit = "asap7"
cells = 48000

# Static IR drop: 0.5% of the 3% per rail at SS
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The kit SRAM views carry placeholder power, and the specification's figure is added to it
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

# Functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at 53% utilization, frozen with the pin order
[[goal]]
figure = "die_area_um2"
min = 18848
max = 18849
