kind = "block"
kit = "asap7"

# twice the tile's estimate of 36,000
cells = 72000

[limits]
# 2.4% at the workload's power is 3% at 1.25 times it, shared as 1.8% top and 0.6% tile
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# full rate while D covers the 8-cycle credit loop, D/8 of it below
[[goal]]
figure = "channel_rate"
value = "bench_channel_flits_per_kcycle / min(1000, 125 * bench_buffer_depth)"
min = 0.995

# outline fixed at RTL freeze: 140 x 52.11 um, 62% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 7296
