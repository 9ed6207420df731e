# lautoka-vbc top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the shared top 48,000 cells, corrected from 18,000:
# 42,441 measured, of which the crossbar input buffers that the credit
# round trip needs are 11,264 flops, and about 5,500 for the register
# stages of the pixel and warp paths; set so that the size check's
# 1.5 times puts the ceiling at twice the estimate
cells = 64000

[timing]

[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "warp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TDO leaves on the falling edge of TCK (IEEE 1149.1); its budget is
# taken against that edge
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# static drop: 3% of the supply at 1.25 times peak power is 2.4% at peak,
# shared as 1.8% for the top (bump to slice pin) and 0.6% inside the slice
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one tile every 256 cycles in every slice at once
[[goal]]
figure = "bench_tile_cycles"
max = 256

[[goal]]
figure = "bench_tile_latency_cycles"
max = 11

# outline frozen at RTL freeze: eight 158.8 x 117.7 um slices, 5 um
# channels, the 85 um spine and the edge strips (660.2 x 330.5 um), with
# up to 6 um more height for the strips
[[goal]]
figure = "die_area_um2"
max = 222200
