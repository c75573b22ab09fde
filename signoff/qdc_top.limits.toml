kind = "block"
kit = "asap7"

# twice the top's own estimate of 25,000
cells = 50000

[limits]
# 2.4% at the workload's power is 3% at 1.25 times it, shared as 1.8% top and 0.6% tile
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7407

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# scan shift
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# array channels and snapshot ports
[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# termination links
[[timing.port]]
name = ["e_term_*", "w_term_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# dma readout
[[timing.port]]
name = ["e_dma_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = ["w_reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "channel_rate"
value = "bench_channel_flits_per_kcycle / min(1000, 125 * bench_buffer_depth)"
min = 0.995

# one SRAM word a cycle in every column
[[goal]]
figure = "bench_snapshot_words_per_kcycle"
min = 990

# outline fixed at RTL freeze: the 8:1 strip of 8 columns at a 180 um pitch, 1,440 x 180 um
[[goal]]
figure = "die_area_um2"
max = 259200
