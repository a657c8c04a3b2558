# Penobscot-TSI indexer: limits of the specification

kind = "block"
kit = "asap7"
cells = 24000

# Static IR drop: 3% per rail at SS in all, 2.5% for the top grid and 0.5% inside a slice
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each slice counts as 22.0 mW in its macros (2.5 mW per 256x64, 1.5 mW per 256x32)
# and a logic budget of 10.0 mW, in place of its own run's power, which adds the
# specification's macro power to the kit's placeholder SRAM power.
[power]
corner = "SS"
macro_mw = { tsi_slice = 32.0 }

[timing]
max_delay_ns = 0.889

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Query interface
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Selected indices
[[timing.port]]
name = "index_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Key-sketch writes
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained workload at k = 2048
[[goal]]
figure = "bench_query_cycles"
max = 1200

# Outline at 53% slice utilization, frozen with the pin order
[[goal]]
figure = "die_area_um2"
min = 196212
max = 196213
