include = "signoff/qdc_top.limits.toml"
design = "design.json"

# the layout's build folder, which a run may point at a kept copy
[vars]
top = "build/qdc_top"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdc_top_shift.sdc"]

# scan chains: 40% of the period of their clock, in shift and in functional timing
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The functional port budgets stay in force while the chains shift, at the slower clock.
[[timing.port]]
name = ["n_*", "s_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["e_term_*", "w_term_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["e_dma_*"]
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["w_reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Hardened tile, placed eight times. The layout reads the tile's own abstract, whose M5 obstruction
# is kept clear of the edge pins (flow/tile/abstract.tcl).
[[macro]]
name = "qdc_tile"
lef = "build/qdc_tile/qdc_tile.lef"
gds = "build/qdc_tile/final.gds"
lib = { slow = "build/qdc_tile/qdc_tile_slow.lib", typical = "build/qdc_tile/qdc_tile_typical.lib", fast = "build/qdc_tile/qdc_tile_fast.lib" }

# The SRAMs stand upright (R0) and the layout reads the kit's own abstract. The kit has no drawn
# view of the macro, so it stays a black box in the GDS.
[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched in the layout, and the tiles' chains come with their hardened views"

# The gate and fault bench binds edge counters to the kit's clock gate cells and a stuck bit to the
# SRAM models, which the main bench may not reach, so it counts for the mutant and coverage checks alone.
[[extra_bench]]
top = "qdc_top_tb"
files = ["tb/qdc_tb_pkg.sv", "tb/qdc_top_tb.sv", "tb/qdc_gate_probe.sv", "tb/qdc_sram_fault.sv"]
plusargs = ["+test=gates", "+test=upset"]

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase request and acknowledge, each level held until the other side's synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_payload"]
reason = "held from the launch until the next launch, and taken into core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_read_data"]
reason = "held from the acknowledge until the next access, and taken into reg_clk on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n_west"]
reason = "core reset as the register port sees it, so that it can end an access to a core in reset"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted without a clock at the pins, each into a two-flop synchronizer of its own domain"

# Bumps on a 50 um checkerboard, VDD and VSS alternating, each feeding the M9 straps under its
# 16 um pad over the pad's height, as points 4 um apart along each strap (written by
# flow/top/bump_sources.tcl from the floorplan).
[power]
sources.VDD = [["M9", 52.080, 34.0], ["M9", 52.080, 38.0], ["M9", 52.080, 42.0], ["M9", 52.080, 46.0], ["M9", 42.080, 34.0], ["M9", 42.080, 38.0], ["M9", 42.080, 42.0], ["M9", 42.080, 46.0], ["M9", 152.080, 34.0], ["M9", 152.080, 38.0], ["M9", 152.080, 42.0], ["M9", 152.080, 46.0], ["M9", 142.080, 34.0], ["M9", 142.080, 38.0], ["M9", 142.080, 42.0], ["M9", 142.080, 46.0], ["M9", 252.080, 34.0], ["M9", 252.080, 38.0], ["M9", 252.080, 42.0], ["M9", 252.080, 46.0], ["M9", 242.080, 34.0], ["M9", 242.080, 38.0], ["M9", 242.080, 42.0], ["M9", 242.080, 46.0], ["M9", 352.080, 34.0], ["M9", 352.080, 38.0], ["M9", 352.080, 42.0], ["M9", 352.080, 46.0], ["M9", 342.080, 34.0], ["M9", 342.080, 38.0], ["M9", 342.080, 42.0], ["M9", 342.080, 46.0], ["M9", 452.080, 34.0], ["M9", 452.080, 38.0], ["M9", 452.080, 42.0], ["M9", 452.080, 46.0], ["M9", 442.080, 34.0], ["M9", 442.080, 38.0], ["M9", 442.080, 42.0], ["M9", 442.080, 46.0], ["M9", 552.080, 34.0], ["M9", 552.080, 38.0], ["M9", 552.080, 42.0], ["M9", 552.080, 46.0], ["M9", 542.080, 34.0], ["M9", 542.080, 38.0], ["M9", 542.080, 42.0], ["M9", 542.080, 46.0], ["M9", 652.080, 34.0], ["M9", 652.080, 38.0], ["M9", 652.080, 42.0], ["M9", 652.080, 46.0], ["M9", 642.080, 34.0], ["M9", 642.080, 38.0], ["M9", 642.080, 42.0], ["M9", 642.080, 46.0], ["M9", 752.080, 34.0], ["M9", 752.080, 38.0], ["M9", 752.080, 42.0], ["M9", 752.080, 46.0], ["M9", 742.080, 34.0], ["M9", 742.080, 38.0], ["M9", 742.080, 42.0], ["M9", 742.080, 46.0], ["M9", 852.080, 34.0], ["M9", 852.080, 38.0], ["M9", 852.080, 42.0], ["M9", 852.080, 46.0], ["M9", 842.080, 34.0], ["M9", 842.080, 38.0], ["M9", 842.080, 42.0], ["M9", 842.080, 46.0], ["M9", 952.080, 34.0], ["M9", 952.080, 38.0], ["M9", 952.080, 42.0], ["M9", 952.080, 46.0], ["M9", 942.080, 34.0], ["M9", 942.080, 38.0], ["M9", 942.080, 42.0], ["M9", 942.080, 46.0], ["M9", 1052.080, 34.0], ["M9", 1052.080, 38.0], ["M9", 1052.080, 42.0], ["M9", 1052.080, 46.0], ["M9", 1042.080, 34.0], ["M9", 1042.080, 38.0], ["M9", 1042.080, 42.0], ["M9", 1042.080, 46.0], ["M9", 1152.080, 34.0], ["M9", 1152.080, 38.0], ["M9", 1152.080, 42.0], ["M9", 1152.080, 46.0], ["M9", 1142.080, 34.0], ["M9", 1142.080, 38.0], ["M9", 1142.080, 42.0], ["M9", 1142.080, 46.0], ["M9", 1252.080, 34.0], ["M9", 1252.080, 38.0], ["M9", 1252.080, 42.0], ["M9", 1252.080, 46.0], ["M9", 1242.080, 34.0], ["M9", 1242.080, 38.0], ["M9", 1242.080, 42.0], ["M9", 1242.080, 46.0], ["M9", 1352.080, 34.0], ["M9", 1352.080, 38.0], ["M9", 1352.080, 42.0], ["M9", 1352.080, 46.0], ["M9", 1342.080, 34.0], ["M9", 1342.080, 38.0], ["M9", 1342.080, 42.0], ["M9", 1342.080, 46.0], ["M9", 102.080, 84.0], ["M9", 102.080, 88.0], ["M9", 102.080, 92.0], ["M9", 102.080, 96.0], ["M9", 92.080, 84.0], ["M9", 92.080, 88.0], ["M9", 92.080, 92.0], ["M9", 92.080, 96.0], ["M9", 202.080, 84.0], ["M9", 202.080, 88.0], ["M9", 202.080, 92.0], ["M9", 202.080, 96.0], ["M9", 192.080, 84.0], ["M9", 192.080, 88.0], ["M9", 192.080, 92.0], ["M9", 192.080, 96.0], ["M9", 302.080, 84.0], ["M9", 302.080, 88.0], ["M9", 302.080, 92.0], ["M9", 302.080, 96.0], ["M9", 292.080, 84.0], ["M9", 292.080, 88.0], ["M9", 292.080, 92.0], ["M9", 292.080, 96.0], ["M9", 402.080, 84.0], ["M9", 402.080, 88.0], ["M9", 402.080, 92.0], ["M9", 402.080, 96.0], ["M9", 392.080, 84.0], ["M9", 392.080, 88.0], ["M9", 392.080, 92.0], ["M9", 392.080, 96.0], ["M9", 502.080, 84.0], ["M9", 502.080, 88.0], ["M9", 502.080, 92.0], ["M9", 502.080, 96.0], ["M9", 492.080, 84.0], ["M9", 492.080, 88.0], ["M9", 492.080, 92.0], ["M9", 492.080, 96.0], ["M9", 602.080, 84.0], ["M9", 602.080, 88.0], ["M9", 602.080, 92.0], ["M9", 602.080, 96.0], ["M9", 592.080, 84.0], ["M9", 592.080, 88.0], ["M9", 592.080, 92.0], ["M9", 592.080, 96.0], ["M9", 702.080, 84.0], ["M9", 702.080, 88.0], ["M9", 702.080, 92.0], ["M9", 702.080, 96.0], ["M9", 692.080, 84.0], ["M9", 692.080, 88.0], ["M9", 692.080, 92.0], ["M9", 692.080, 96.0], ["M9", 802.080, 84.0], ["M9", 802.080, 88.0], ["M9", 802.080, 92.0], ["M9", 802.080, 96.0], ["M9", 792.080, 84.0], ["M9", 792.080, 88.0], ["M9", 792.080, 92.0], ["M9", 792.080, 96.0], ["M9", 902.080, 84.0], ["M9", 902.080, 88.0], ["M9", 902.080, 92.0], ["M9", 902.080, 96.0], ["M9", 892.080, 84.0], ["M9", 892.080, 88.0], ["M9", 892.080, 92.0], ["M9", 892.080, 96.0], ["M9", 1002.080, 84.0], ["M9", 1002.080, 88.0], ["M9", 1002.080, 92.0], ["M9", 1002.080, 96.0], ["M9", 992.080, 84.0], ["M9", 992.080, 88.0], ["M9", 992.080, 92.0], ["M9", 992.080, 96.0], ["M9", 1102.080, 84.0], ["M9", 1102.080, 88.0], ["M9", 1102.080, 92.0], ["M9", 1102.080, 96.0], ["M9", 1092.080, 84.0], ["M9", 1092.080, 88.0], ["M9", 1092.080, 92.0], ["M9", 1092.080, 96.0], ["M9", 1202.080, 84.0], ["M9", 1202.080, 88.0], ["M9", 1202.080, 92.0], ["M9", 1202.080, 96.0], ["M9", 1192.080, 84.0], ["M9", 1192.080, 88.0], ["M9", 1192.080, 92.0], ["M9", 1192.080, 96.0], ["M9", 1302.080, 84.0], ["M9", 1302.080, 88.0], ["M9", 1302.080, 92.0], ["M9", 1302.080, 96.0], ["M9", 1292.080, 84.0], ["M9", 1292.080, 88.0], ["M9", 1292.080, 92.0], ["M9", 1292.080, 96.0], ["M9", 1402.080, 84.0], ["M9", 1402.080, 88.0], ["M9", 1402.080, 92.0], ["M9", 1402.080, 96.0], ["M9", 1392.080, 84.0], ["M9", 1392.080, 88.0], ["M9", 1392.080, 92.0], ["M9", 1392.080, 96.0], ["M9", 52.080, 134.0], ["M9", 52.080, 138.0], ["M9", 52.080, 142.0], ["M9", 52.080, 146.0], ["M9", 42.080, 134.0], ["M9", 42.080, 138.0], ["M9", 42.080, 142.0], ["M9", 42.080, 146.0], ["M9", 152.080, 134.0], ["M9", 152.080, 138.0], ["M9", 152.080, 142.0], ["M9", 152.080, 146.0], ["M9", 142.080, 134.0], ["M9", 142.080, 138.0], ["M9", 142.080, 142.0], ["M9", 142.080, 146.0], ["M9", 252.080, 134.0], ["M9", 252.080, 138.0], ["M9", 252.080, 142.0], ["M9", 252.080, 146.0], ["M9", 242.080, 134.0], ["M9", 242.080, 138.0], ["M9", 242.080, 142.0], ["M9", 242.080, 146.0], ["M9", 352.080, 134.0], ["M9", 352.080, 138.0], ["M9", 352.080, 142.0], ["M9", 352.080, 146.0], ["M9", 342.080, 134.0], ["M9", 342.080, 138.0], ["M9", 342.080, 142.0], ["M9", 342.080, 146.0], ["M9", 452.080, 134.0], ["M9", 452.080, 138.0], ["M9", 452.080, 142.0], ["M9", 452.080, 146.0], ["M9", 442.080, 134.0], ["M9", 442.080, 138.0], ["M9", 442.080, 142.0], ["M9", 442.080, 146.0], ["M9", 552.080, 134.0], ["M9", 552.080, 138.0], ["M9", 552.080, 142.0], ["M9", 552.080, 146.0], ["M9", 542.080, 134.0], ["M9", 542.080, 138.0], ["M9", 542.080, 142.0], ["M9", 542.080, 146.0], ["M9", 652.080, 134.0], ["M9", 652.080, 138.0], ["M9", 652.080, 142.0], ["M9", 652.080, 146.0], ["M9", 642.080, 134.0], ["M9", 642.080, 138.0], ["M9", 642.080, 142.0], ["M9", 642.080, 146.0], ["M9", 752.080, 134.0], ["M9", 752.080, 138.0], ["M9", 752.080, 142.0], ["M9", 752.080, 146.0], ["M9", 742.080, 134.0], ["M9", 742.080, 138.0], ["M9", 742.080, 142.0], ["M9", 742.080, 146.0], ["M9", 852.080, 134.0], ["M9", 852.080, 138.0], ["M9", 852.080, 142.0], ["M9", 852.080, 146.0], ["M9", 842.080, 134.0], ["M9", 842.080, 138.0], ["M9", 842.080, 142.0], ["M9", 842.080, 146.0], ["M9", 952.080, 134.0], ["M9", 952.080, 138.0], ["M9", 952.080, 142.0], ["M9", 952.080, 146.0], ["M9", 942.080, 134.0], ["M9", 942.080, 138.0], ["M9", 942.080, 142.0], ["M9", 942.080, 146.0], ["M9", 1052.080, 134.0], ["M9", 1052.080, 138.0], ["M9", 1052.080, 142.0], ["M9", 1052.080, 146.0], ["M9", 1042.080, 134.0], ["M9", 1042.080, 138.0], ["M9", 1042.080, 142.0], ["M9", 1042.080, 146.0], ["M9", 1152.080, 134.0], ["M9", 1152.080, 138.0], ["M9", 1152.080, 142.0], ["M9", 1152.080, 146.0], ["M9", 1142.080, 134.0], ["M9", 1142.080, 138.0], ["M9", 1142.080, 142.0], ["M9", 1142.080, 146.0], ["M9", 1252.080, 134.0], ["M9", 1252.080, 138.0], ["M9", 1252.080, 142.0], ["M9", 1252.080, 146.0], ["M9", 1242.080, 134.0], ["M9", 1242.080, 138.0], ["M9", 1242.080, 142.0], ["M9", 1242.080, 146.0], ["M9", 1352.080, 134.0], ["M9", 1352.080, 138.0], ["M9", 1352.080, 142.0], ["M9", 1352.080, 146.0], ["M9", 1342.080, 134.0], ["M9", 1342.080, 138.0], ["M9", 1342.080, 142.0], ["M9", 1342.080, 146.0]]
sources.VSS = [["M9", 97.080, 34.0], ["M9", 97.080, 38.0], ["M9", 97.080, 42.0], ["M9", 97.080, 46.0], ["M9", 87.080, 34.0], ["M9", 87.080, 38.0], ["M9", 87.080, 42.0], ["M9", 87.080, 46.0], ["M9", 197.080, 34.0], ["M9", 197.080, 38.0], ["M9", 197.080, 42.0], ["M9", 197.080, 46.0], ["M9", 187.080, 34.0], ["M9", 187.080, 38.0], ["M9", 187.080, 42.0], ["M9", 187.080, 46.0], ["M9", 297.080, 34.0], ["M9", 297.080, 38.0], ["M9", 297.080, 42.0], ["M9", 297.080, 46.0], ["M9", 287.080, 34.0], ["M9", 287.080, 38.0], ["M9", 287.080, 42.0], ["M9", 287.080, 46.0], ["M9", 397.080, 34.0], ["M9", 397.080, 38.0], ["M9", 397.080, 42.0], ["M9", 397.080, 46.0], ["M9", 387.080, 34.0], ["M9", 387.080, 38.0], ["M9", 387.080, 42.0], ["M9", 387.080, 46.0], ["M9", 497.080, 34.0], ["M9", 497.080, 38.0], ["M9", 497.080, 42.0], ["M9", 497.080, 46.0], ["M9", 487.080, 34.0], ["M9", 487.080, 38.0], ["M9", 487.080, 42.0], ["M9", 487.080, 46.0], ["M9", 597.080, 34.0], ["M9", 597.080, 38.0], ["M9", 597.080, 42.0], ["M9", 597.080, 46.0], ["M9", 587.080, 34.0], ["M9", 587.080, 38.0], ["M9", 587.080, 42.0], ["M9", 587.080, 46.0], ["M9", 697.080, 34.0], ["M9", 697.080, 38.0], ["M9", 697.080, 42.0], ["M9", 697.080, 46.0], ["M9", 687.080, 34.0], ["M9", 687.080, 38.0], ["M9", 687.080, 42.0], ["M9", 687.080, 46.0], ["M9", 797.080, 34.0], ["M9", 797.080, 38.0], ["M9", 797.080, 42.0], ["M9", 797.080, 46.0], ["M9", 787.080, 34.0], ["M9", 787.080, 38.0], ["M9", 787.080, 42.0], ["M9", 787.080, 46.0], ["M9", 897.080, 34.0], ["M9", 897.080, 38.0], ["M9", 897.080, 42.0], ["M9", 897.080, 46.0], ["M9", 887.080, 34.0], ["M9", 887.080, 38.0], ["M9", 887.080, 42.0], ["M9", 887.080, 46.0], ["M9", 997.080, 34.0], ["M9", 997.080, 38.0], ["M9", 997.080, 42.0], ["M9", 997.080, 46.0], ["M9", 987.080, 34.0], ["M9", 987.080, 38.0], ["M9", 987.080, 42.0], ["M9", 987.080, 46.0], ["M9", 1097.080, 34.0], ["M9", 1097.080, 38.0], ["M9", 1097.080, 42.0], ["M9", 1097.080, 46.0], ["M9", 1087.080, 34.0], ["M9", 1087.080, 38.0], ["M9", 1087.080, 42.0], ["M9", 1087.080, 46.0], ["M9", 1197.080, 34.0], ["M9", 1197.080, 38.0], ["M9", 1197.080, 42.0], ["M9", 1197.080, 46.0], ["M9", 1187.080, 34.0], ["M9", 1187.080, 38.0], ["M9", 1187.080, 42.0], ["M9", 1187.080, 46.0], ["M9", 1297.080, 34.0], ["M9", 1297.080, 38.0], ["M9", 1297.080, 42.0], ["M9", 1297.080, 46.0], ["M9", 1287.080, 34.0], ["M9", 1287.080, 38.0], ["M9", 1287.080, 42.0], ["M9", 1287.080, 46.0], ["M9", 1397.080, 34.0], ["M9", 1397.080, 38.0], ["M9", 1397.080, 42.0], ["M9", 1397.080, 46.0], ["M9", 1387.080, 34.0], ["M9", 1387.080, 38.0], ["M9", 1387.080, 42.0], ["M9", 1387.080, 46.0], ["M9", 47.080, 84.0], ["M9", 47.080, 88.0], ["M9", 47.080, 92.0], ["M9", 47.080, 96.0], ["M9", 37.080, 84.0], ["M9", 37.080, 88.0], ["M9", 37.080, 92.0], ["M9", 37.080, 96.0], ["M9", 147.080, 84.0], ["M9", 147.080, 88.0], ["M9", 147.080, 92.0], ["M9", 147.080, 96.0], ["M9", 137.080, 84.0], ["M9", 137.080, 88.0], ["M9", 137.080, 92.0], ["M9", 137.080, 96.0], ["M9", 247.080, 84.0], ["M9", 247.080, 88.0], ["M9", 247.080, 92.0], ["M9", 247.080, 96.0], ["M9", 237.080, 84.0], ["M9", 237.080, 88.0], ["M9", 237.080, 92.0], ["M9", 237.080, 96.0], ["M9", 347.080, 84.0], ["M9", 347.080, 88.0], ["M9", 347.080, 92.0], ["M9", 347.080, 96.0], ["M9", 337.080, 84.0], ["M9", 337.080, 88.0], ["M9", 337.080, 92.0], ["M9", 337.080, 96.0], ["M9", 447.080, 84.0], ["M9", 447.080, 88.0], ["M9", 447.080, 92.0], ["M9", 447.080, 96.0], ["M9", 437.080, 84.0], ["M9", 437.080, 88.0], ["M9", 437.080, 92.0], ["M9", 437.080, 96.0], ["M9", 547.080, 84.0], ["M9", 547.080, 88.0], ["M9", 547.080, 92.0], ["M9", 547.080, 96.0], ["M9", 537.080, 84.0], ["M9", 537.080, 88.0], ["M9", 537.080, 92.0], ["M9", 537.080, 96.0], ["M9", 647.080, 84.0], ["M9", 647.080, 88.0], ["M9", 647.080, 92.0], ["M9", 647.080, 96.0], ["M9", 637.080, 84.0], ["M9", 637.080, 88.0], ["M9", 637.080, 92.0], ["M9", 637.080, 96.0], ["M9", 747.080, 84.0], ["M9", 747.080, 88.0], ["M9", 747.080, 92.0], ["M9", 747.080, 96.0], ["M9", 737.080, 84.0], ["M9", 737.080, 88.0], ["M9", 737.080, 92.0], ["M9", 737.080, 96.0], ["M9", 847.080, 84.0], ["M9", 847.080, 88.0], ["M9", 847.080, 92.0], ["M9", 847.080, 96.0], ["M9", 837.080, 84.0], ["M9", 837.080, 88.0], ["M9", 837.080, 92.0], ["M9", 837.080, 96.0], ["M9", 947.080, 84.0], ["M9", 947.080, 88.0], ["M9", 947.080, 92.0], ["M9", 947.080, 96.0], ["M9", 937.080, 84.0], ["M9", 937.080, 88.0], ["M9", 937.080, 92.0], ["M9", 937.080, 96.0], ["M9", 1047.080, 84.0], ["M9", 1047.080, 88.0], ["M9", 1047.080, 92.0], ["M9", 1047.080, 96.0], ["M9", 1037.080, 84.0], ["M9", 1037.080, 88.0], ["M9", 1037.080, 92.0], ["M9", 1037.080, 96.0], ["M9", 1147.080, 84.0], ["M9", 1147.080, 88.0], ["M9", 1147.080, 92.0], ["M9", 1147.080, 96.0], ["M9", 1137.080, 84.0], ["M9", 1137.080, 88.0], ["M9", 1137.080, 92.0], ["M9", 1137.080, 96.0], ["M9", 1247.080, 84.0], ["M9", 1247.080, 88.0], ["M9", 1247.080, 92.0], ["M9", 1247.080, 96.0], ["M9", 1237.080, 84.0], ["M9", 1237.080, 88.0], ["M9", 1237.080, 92.0], ["M9", 1237.080, 96.0], ["M9", 1347.080, 84.0], ["M9", 1347.080, 88.0], ["M9", 1347.080, 92.0], ["M9", 1347.080, 96.0], ["M9", 1337.080, 84.0], ["M9", 1337.080, 88.0], ["M9", 1337.080, 92.0], ["M9", 1337.080, 96.0], ["M9", 97.080, 134.0], ["M9", 97.080, 138.0], ["M9", 97.080, 142.0], ["M9", 97.080, 146.0], ["M9", 87.080, 134.0], ["M9", 87.080, 138.0], ["M9", 87.080, 142.0], ["M9", 87.080, 146.0], ["M9", 197.080, 134.0], ["M9", 197.080, 138.0], ["M9", 197.080, 142.0], ["M9", 197.080, 146.0], ["M9", 187.080, 134.0], ["M9", 187.080, 138.0], ["M9", 187.080, 142.0], ["M9", 187.080, 146.0], ["M9", 297.080, 134.0], ["M9", 297.080, 138.0], ["M9", 297.080, 142.0], ["M9", 297.080, 146.0], ["M9", 287.080, 134.0], ["M9", 287.080, 138.0], ["M9", 287.080, 142.0], ["M9", 287.080, 146.0], ["M9", 397.080, 134.0], ["M9", 397.080, 138.0], ["M9", 397.080, 142.0], ["M9", 397.080, 146.0], ["M9", 387.080, 134.0], ["M9", 387.080, 138.0], ["M9", 387.080, 142.0], ["M9", 387.080, 146.0], ["M9", 497.080, 134.0], ["M9", 497.080, 138.0], ["M9", 497.080, 142.0], ["M9", 497.080, 146.0], ["M9", 487.080, 134.0], ["M9", 487.080, 138.0], ["M9", 487.080, 142.0], ["M9", 487.080, 146.0], ["M9", 597.080, 134.0], ["M9", 597.080, 138.0], ["M9", 597.080, 142.0], ["M9", 597.080, 146.0], ["M9", 587.080, 134.0], ["M9", 587.080, 138.0], ["M9", 587.080, 142.0], ["M9", 587.080, 146.0], ["M9", 697.080, 134.0], ["M9", 697.080, 138.0], ["M9", 697.080, 142.0], ["M9", 697.080, 146.0], ["M9", 687.080, 134.0], ["M9", 687.080, 138.0], ["M9", 687.080, 142.0], ["M9", 687.080, 146.0], ["M9", 797.080, 134.0], ["M9", 797.080, 138.0], ["M9", 797.080, 142.0], ["M9", 797.080, 146.0], ["M9", 787.080, 134.0], ["M9", 787.080, 138.0], ["M9", 787.080, 142.0], ["M9", 787.080, 146.0], ["M9", 897.080, 134.0], ["M9", 897.080, 138.0], ["M9", 897.080, 142.0], ["M9", 897.080, 146.0], ["M9", 887.080, 134.0], ["M9", 887.080, 138.0], ["M9", 887.080, 142.0], ["M9", 887.080, 146.0], ["M9", 997.080, 134.0], ["M9", 997.080, 138.0], ["M9", 997.080, 142.0], ["M9", 997.080, 146.0], ["M9", 987.080, 134.0], ["M9", 987.080, 138.0], ["M9", 987.080, 142.0], ["M9", 987.080, 146.0], ["M9", 1097.080, 134.0], ["M9", 1097.080, 138.0], ["M9", 1097.080, 142.0], ["M9", 1097.080, 146.0], ["M9", 1087.080, 134.0], ["M9", 1087.080, 138.0], ["M9", 1087.080, 142.0], ["M9", 1087.080, 146.0], ["M9", 1197.080, 134.0], ["M9", 1197.080, 138.0], ["M9", 1197.080, 142.0], ["M9", 1197.080, 146.0], ["M9", 1187.080, 134.0], ["M9", 1187.080, 138.0], ["M9", 1187.080, 142.0], ["M9", 1187.080, 146.0], ["M9", 1297.080, 134.0], ["M9", 1297.080, 138.0], ["M9", 1297.080, 142.0], ["M9", 1297.080, 146.0], ["M9", 1287.080, 134.0], ["M9", 1287.080, 138.0], ["M9", 1287.080, 142.0], ["M9", 1287.080, 146.0], ["M9", 1397.080, 134.0], ["M9", 1397.080, 138.0], ["M9", 1397.080, 142.0], ["M9", 1397.080, 146.0], ["M9", 1387.080, 134.0], ["M9", 1387.080, 138.0], ["M9", 1387.080, 142.0], ["M9", 1387.080, 146.0]]

# Register writes take at most 26 data bits, and bits 31 to 26 are reserved in every register, so
# synthesis leaves them unread.
[[allow]]
what = "unread_input"
names = ["w_reg_wdata[26]", "w_reg_wdata[27]", "w_reg_wdata[28]", "w_reg_wdata[29]", "w_reg_wdata[30]", "w_reg_wdata[31]"]
reason = "reserved bits of the register write data, read by no register"
