# lautoka-vbc classifier slice: the specification's limits for one hardened slice
kind = "block"
kit = "asap7"

# planned size 34,000 cells, corrected from 24,000 after the first
# synthesis at 16 bins per tile (33,530 without buffers and ties); set so
# that the size check's 1.5 times puts the ceiling at twice the estimate
cells = 45000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# static drop: 3% of the supply at 1.25 times peak power is 2.4% at peak,
# shared as 1.8% for the top (bump to slice pin) and 0.6% inside the slice
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# one tile every 256 cycles in the sustained workload
[[goal]]
figure = "bench_tile_cycles"
max = 256

# last accepted pixel to first warp flit leaving the slice
[[goal]]
figure = "bench_tile_latency_cycles"
max = 11

# outline frozen at RTL freeze: 158.8 x 117.7 um, the slice at 56%
# utilization as the specification defines it
[[goal]]
figure = "die_area_um2"
max = 18700
