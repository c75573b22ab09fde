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
reason = "core reset as the register port sees it, so that a core-domain access waits while the core is in reset"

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
sources.VDD = [["M9", 50.080, 34.0], ["M9", 50.080, 38.0], ["M9", 50.080, 42.0], ["M9", 50.080, 46.0], ["M9", 44.080, 34.0], ["M9", 44.080, 38.0], ["M9", 44.080, 42.0], ["M9", 44.080, 46.0], ["M9", 38.080, 34.0], ["M9", 38.080, 38.0], ["M9", 38.080, 42.0], ["M9", 38.080, 46.0], ["M9", 152.080, 34.0], ["M9", 152.080, 38.0], ["M9", 152.080, 42.0], ["M9", 152.080, 46.0], ["M9", 146.080, 34.0], ["M9", 146.080, 38.0], ["M9", 146.080, 42.0], ["M9", 146.080, 46.0], ["M9", 140.080, 34.0], ["M9", 140.080, 38.0], ["M9", 140.080, 42.0], ["M9", 140.080, 46.0], ["M9", 248.080, 34.0], ["M9", 248.080, 38.0], ["M9", 248.080, 42.0], ["M9", 248.080, 46.0], ["M9", 242.080, 34.0], ["M9", 242.080, 38.0], ["M9", 242.080, 42.0], ["M9", 242.080, 46.0], ["M9", 350.080, 34.0], ["M9", 350.080, 38.0], ["M9", 350.080, 42.0], ["M9", 350.080, 46.0], ["M9", 344.080, 34.0], ["M9", 344.080, 38.0], ["M9", 344.080, 42.0], ["M9", 344.080, 46.0], ["M9", 338.080, 34.0], ["M9", 338.080, 38.0], ["M9", 338.080, 42.0], ["M9", 338.080, 46.0], ["M9", 452.080, 34.0], ["M9", 452.080, 38.0], ["M9", 452.080, 42.0], ["M9", 452.080, 46.0], ["M9", 446.080, 34.0], ["M9", 446.080, 38.0], ["M9", 446.080, 42.0], ["M9", 446.080, 46.0], ["M9", 440.080, 34.0], ["M9", 440.080, 38.0], ["M9", 440.080, 42.0], ["M9", 440.080, 46.0], ["M9", 548.080, 34.0], ["M9", 548.080, 38.0], ["M9", 548.080, 42.0], ["M9", 548.080, 46.0], ["M9", 542.080, 34.0], ["M9", 542.080, 38.0], ["M9", 542.080, 42.0], ["M9", 542.080, 46.0], ["M9", 650.080, 34.0], ["M9", 650.080, 38.0], ["M9", 650.080, 42.0], ["M9", 650.080, 46.0], ["M9", 644.080, 34.0], ["M9", 644.080, 38.0], ["M9", 644.080, 42.0], ["M9", 644.080, 46.0], ["M9", 638.080, 34.0], ["M9", 638.080, 38.0], ["M9", 638.080, 42.0], ["M9", 638.080, 46.0], ["M9", 752.080, 34.0], ["M9", 752.080, 38.0], ["M9", 752.080, 42.0], ["M9", 752.080, 46.0], ["M9", 746.080, 34.0], ["M9", 746.080, 38.0], ["M9", 746.080, 42.0], ["M9", 746.080, 46.0], ["M9", 740.080, 34.0], ["M9", 740.080, 38.0], ["M9", 740.080, 42.0], ["M9", 740.080, 46.0], ["M9", 848.080, 34.0], ["M9", 848.080, 38.0], ["M9", 848.080, 42.0], ["M9", 848.080, 46.0], ["M9", 842.080, 34.0], ["M9", 842.080, 38.0], ["M9", 842.080, 42.0], ["M9", 842.080, 46.0], ["M9", 950.080, 34.0], ["M9", 950.080, 38.0], ["M9", 950.080, 42.0], ["M9", 950.080, 46.0], ["M9", 944.080, 34.0], ["M9", 944.080, 38.0], ["M9", 944.080, 42.0], ["M9", 944.080, 46.0], ["M9", 938.080, 34.0], ["M9", 938.080, 38.0], ["M9", 938.080, 42.0], ["M9", 938.080, 46.0], ["M9", 1052.080, 34.0], ["M9", 1052.080, 38.0], ["M9", 1052.080, 42.0], ["M9", 1052.080, 46.0], ["M9", 1046.080, 34.0], ["M9", 1046.080, 38.0], ["M9", 1046.080, 42.0], ["M9", 1046.080, 46.0], ["M9", 1040.080, 34.0], ["M9", 1040.080, 38.0], ["M9", 1040.080, 42.0], ["M9", 1040.080, 46.0], ["M9", 1148.080, 34.0], ["M9", 1148.080, 38.0], ["M9", 1148.080, 42.0], ["M9", 1148.080, 46.0], ["M9", 1142.080, 34.0], ["M9", 1142.080, 38.0], ["M9", 1142.080, 42.0], ["M9", 1142.080, 46.0], ["M9", 1250.080, 34.0], ["M9", 1250.080, 38.0], ["M9", 1250.080, 42.0], ["M9", 1250.080, 46.0], ["M9", 1244.080, 34.0], ["M9", 1244.080, 38.0], ["M9", 1244.080, 42.0], ["M9", 1244.080, 46.0], ["M9", 1238.080, 34.0], ["M9", 1238.080, 38.0], ["M9", 1238.080, 42.0], ["M9", 1238.080, 46.0], ["M9", 1352.080, 34.0], ["M9", 1352.080, 38.0], ["M9", 1352.080, 42.0], ["M9", 1352.080, 46.0], ["M9", 1346.080, 34.0], ["M9", 1346.080, 38.0], ["M9", 1346.080, 42.0], ["M9", 1346.080, 46.0], ["M9", 1340.080, 34.0], ["M9", 1340.080, 38.0], ["M9", 1340.080, 42.0], ["M9", 1340.080, 46.0], ["M9", 98.080, 84.0], ["M9", 98.080, 88.0], ["M9", 98.080, 92.0], ["M9", 98.080, 96.0], ["M9", 92.080, 84.0], ["M9", 92.080, 88.0], ["M9", 92.080, 92.0], ["M9", 92.080, 96.0], ["M9", 200.080, 84.0], ["M9", 200.080, 88.0], ["M9", 200.080, 92.0], ["M9", 200.080, 96.0], ["M9", 194.080, 84.0], ["M9", 194.080, 88.0], ["M9", 194.080, 92.0], ["M9", 194.080, 96.0], ["M9", 188.080, 84.0], ["M9", 188.080, 88.0], ["M9", 188.080, 92.0], ["M9", 188.080, 96.0], ["M9", 302.080, 84.0], ["M9", 302.080, 88.0], ["M9", 302.080, 92.0], ["M9", 302.080, 96.0], ["M9", 296.080, 84.0], ["M9", 296.080, 88.0], ["M9", 296.080, 92.0], ["M9", 296.080, 96.0], ["M9", 290.080, 84.0], ["M9", 290.080, 88.0], ["M9", 290.080, 92.0], ["M9", 290.080, 96.0], ["M9", 398.080, 84.0], ["M9", 398.080, 88.0], ["M9", 398.080, 92.0], ["M9", 398.080, 96.0], ["M9", 392.080, 84.0], ["M9", 392.080, 88.0], ["M9", 392.080, 92.0], ["M9", 392.080, 96.0], ["M9", 500.080, 84.0], ["M9", 500.080, 88.0], ["M9", 500.080, 92.0], ["M9", 500.080, 96.0], ["M9", 494.080, 84.0], ["M9", 494.080, 88.0], ["M9", 494.080, 92.0], ["M9", 494.080, 96.0], ["M9", 488.080, 84.0], ["M9", 488.080, 88.0], ["M9", 488.080, 92.0], ["M9", 488.080, 96.0], ["M9", 602.080, 84.0], ["M9", 602.080, 88.0], ["M9", 602.080, 92.0], ["M9", 602.080, 96.0], ["M9", 596.080, 84.0], ["M9", 596.080, 88.0], ["M9", 596.080, 92.0], ["M9", 596.080, 96.0], ["M9", 590.080, 84.0], ["M9", 590.080, 88.0], ["M9", 590.080, 92.0], ["M9", 590.080, 96.0], ["M9", 698.080, 84.0], ["M9", 698.080, 88.0], ["M9", 698.080, 92.0], ["M9", 698.080, 96.0], ["M9", 692.080, 84.0], ["M9", 692.080, 88.0], ["M9", 692.080, 92.0], ["M9", 692.080, 96.0], ["M9", 800.080, 84.0], ["M9", 800.080, 88.0], ["M9", 800.080, 92.0], ["M9", 800.080, 96.0], ["M9", 794.080, 84.0], ["M9", 794.080, 88.0], ["M9", 794.080, 92.0], ["M9", 794.080, 96.0], ["M9", 788.080, 84.0], ["M9", 788.080, 88.0], ["M9", 788.080, 92.0], ["M9", 788.080, 96.0], ["M9", 902.080, 84.0], ["M9", 902.080, 88.0], ["M9", 902.080, 92.0], ["M9", 902.080, 96.0], ["M9", 896.080, 84.0], ["M9", 896.080, 88.0], ["M9", 896.080, 92.0], ["M9", 896.080, 96.0], ["M9", 890.080, 84.0], ["M9", 890.080, 88.0], ["M9", 890.080, 92.0], ["M9", 890.080, 96.0], ["M9", 998.080, 84.0], ["M9", 998.080, 88.0], ["M9", 998.080, 92.0], ["M9", 998.080, 96.0], ["M9", 992.080, 84.0], ["M9", 992.080, 88.0], ["M9", 992.080, 92.0], ["M9", 992.080, 96.0], ["M9", 1100.080, 84.0], ["M9", 1100.080, 88.0], ["M9", 1100.080, 92.0], ["M9", 1100.080, 96.0], ["M9", 1094.080, 84.0], ["M9", 1094.080, 88.0], ["M9", 1094.080, 92.0], ["M9", 1094.080, 96.0], ["M9", 1088.080, 84.0], ["M9", 1088.080, 88.0], ["M9", 1088.080, 92.0], ["M9", 1088.080, 96.0], ["M9", 1202.080, 84.0], ["M9", 1202.080, 88.0], ["M9", 1202.080, 92.0], ["M9", 1202.080, 96.0], ["M9", 1196.080, 84.0], ["M9", 1196.080, 88.0], ["M9", 1196.080, 92.0], ["M9", 1196.080, 96.0], ["M9", 1190.080, 84.0], ["M9", 1190.080, 88.0], ["M9", 1190.080, 92.0], ["M9", 1190.080, 96.0], ["M9", 1298.080, 84.0], ["M9", 1298.080, 88.0], ["M9", 1298.080, 92.0], ["M9", 1298.080, 96.0], ["M9", 1292.080, 84.0], ["M9", 1292.080, 88.0], ["M9", 1292.080, 92.0], ["M9", 1292.080, 96.0], ["M9", 1400.080, 84.0], ["M9", 1400.080, 88.0], ["M9", 1400.080, 92.0], ["M9", 1400.080, 96.0], ["M9", 1394.080, 84.0], ["M9", 1394.080, 88.0], ["M9", 1394.080, 92.0], ["M9", 1394.080, 96.0], ["M9", 1388.080, 84.0], ["M9", 1388.080, 88.0], ["M9", 1388.080, 92.0], ["M9", 1388.080, 96.0], ["M9", 50.080, 134.0], ["M9", 50.080, 138.0], ["M9", 50.080, 142.0], ["M9", 50.080, 146.0], ["M9", 44.080, 134.0], ["M9", 44.080, 138.0], ["M9", 44.080, 142.0], ["M9", 44.080, 146.0], ["M9", 38.080, 134.0], ["M9", 38.080, 138.0], ["M9", 38.080, 142.0], ["M9", 38.080, 146.0], ["M9", 152.080, 134.0], ["M9", 152.080, 138.0], ["M9", 152.080, 142.0], ["M9", 152.080, 146.0], ["M9", 146.080, 134.0], ["M9", 146.080, 138.0], ["M9", 146.080, 142.0], ["M9", 146.080, 146.0], ["M9", 140.080, 134.0], ["M9", 140.080, 138.0], ["M9", 140.080, 142.0], ["M9", 140.080, 146.0], ["M9", 248.080, 134.0], ["M9", 248.080, 138.0], ["M9", 248.080, 142.0], ["M9", 248.080, 146.0], ["M9", 242.080, 134.0], ["M9", 242.080, 138.0], ["M9", 242.080, 142.0], ["M9", 242.080, 146.0], ["M9", 350.080, 134.0], ["M9", 350.080, 138.0], ["M9", 350.080, 142.0], ["M9", 350.080, 146.0], ["M9", 344.080, 134.0], ["M9", 344.080, 138.0], ["M9", 344.080, 142.0], ["M9", 344.080, 146.0], ["M9", 338.080, 134.0], ["M9", 338.080, 138.0], ["M9", 338.080, 142.0], ["M9", 338.080, 146.0], ["M9", 452.080, 134.0], ["M9", 452.080, 138.0], ["M9", 452.080, 142.0], ["M9", 452.080, 146.0], ["M9", 446.080, 134.0], ["M9", 446.080, 138.0], ["M9", 446.080, 142.0], ["M9", 446.080, 146.0], ["M9", 440.080, 134.0], ["M9", 440.080, 138.0], ["M9", 440.080, 142.0], ["M9", 440.080, 146.0], ["M9", 548.080, 134.0], ["M9", 548.080, 138.0], ["M9", 548.080, 142.0], ["M9", 548.080, 146.0], ["M9", 542.080, 134.0], ["M9", 542.080, 138.0], ["M9", 542.080, 142.0], ["M9", 542.080, 146.0], ["M9", 650.080, 134.0], ["M9", 650.080, 138.0], ["M9", 650.080, 142.0], ["M9", 650.080, 146.0], ["M9", 644.080, 134.0], ["M9", 644.080, 138.0], ["M9", 644.080, 142.0], ["M9", 644.080, 146.0], ["M9", 638.080, 134.0], ["M9", 638.080, 138.0], ["M9", 638.080, 142.0], ["M9", 638.080, 146.0], ["M9", 752.080, 134.0], ["M9", 752.080, 138.0], ["M9", 752.080, 142.0], ["M9", 752.080, 146.0], ["M9", 746.080, 134.0], ["M9", 746.080, 138.0], ["M9", 746.080, 142.0], ["M9", 746.080, 146.0], ["M9", 740.080, 134.0], ["M9", 740.080, 138.0], ["M9", 740.080, 142.0], ["M9", 740.080, 146.0], ["M9", 848.080, 134.0], ["M9", 848.080, 138.0], ["M9", 848.080, 142.0], ["M9", 848.080, 146.0], ["M9", 842.080, 134.0], ["M9", 842.080, 138.0], ["M9", 842.080, 142.0], ["M9", 842.080, 146.0], ["M9", 950.080, 134.0], ["M9", 950.080, 138.0], ["M9", 950.080, 142.0], ["M9", 950.080, 146.0], ["M9", 944.080, 134.0], ["M9", 944.080, 138.0], ["M9", 944.080, 142.0], ["M9", 944.080, 146.0], ["M9", 938.080, 134.0], ["M9", 938.080, 138.0], ["M9", 938.080, 142.0], ["M9", 938.080, 146.0], ["M9", 1052.080, 134.0], ["M9", 1052.080, 138.0], ["M9", 1052.080, 142.0], ["M9", 1052.080, 146.0], ["M9", 1046.080, 134.0], ["M9", 1046.080, 138.0], ["M9", 1046.080, 142.0], ["M9", 1046.080, 146.0], ["M9", 1040.080, 134.0], ["M9", 1040.080, 138.0], ["M9", 1040.080, 142.0], ["M9", 1040.080, 146.0], ["M9", 1148.080, 134.0], ["M9", 1148.080, 138.0], ["M9", 1148.080, 142.0], ["M9", 1148.080, 146.0], ["M9", 1142.080, 134.0], ["M9", 1142.080, 138.0], ["M9", 1142.080, 142.0], ["M9", 1142.080, 146.0], ["M9", 1250.080, 134.0], ["M9", 1250.080, 138.0], ["M9", 1250.080, 142.0], ["M9", 1250.080, 146.0], ["M9", 1244.080, 134.0], ["M9", 1244.080, 138.0], ["M9", 1244.080, 142.0], ["M9", 1244.080, 146.0], ["M9", 1238.080, 134.0], ["M9", 1238.080, 138.0], ["M9", 1238.080, 142.0], ["M9", 1238.080, 146.0], ["M9", 1352.080, 134.0], ["M9", 1352.080, 138.0], ["M9", 1352.080, 142.0], ["M9", 1352.080, 146.0], ["M9", 1346.080, 134.0], ["M9", 1346.080, 138.0], ["M9", 1346.080, 142.0], ["M9", 1346.080, 146.0], ["M9", 1340.080, 134.0], ["M9", 1340.080, 138.0], ["M9", 1340.080, 142.0], ["M9", 1340.080, 146.0]]
sources.VSS = [["M9", 101.080, 34.0], ["M9", 101.080, 38.0], ["M9", 101.080, 42.0], ["M9", 101.080, 46.0], ["M9", 95.080, 34.0], ["M9", 95.080, 38.0], ["M9", 95.080, 42.0], ["M9", 95.080, 46.0], ["M9", 89.080, 34.0], ["M9", 89.080, 38.0], ["M9", 89.080, 42.0], ["M9", 89.080, 46.0], ["M9", 197.080, 34.0], ["M9", 197.080, 38.0], ["M9", 197.080, 42.0], ["M9", 197.080, 46.0], ["M9", 191.080, 34.0], ["M9", 191.080, 38.0], ["M9", 191.080, 42.0], ["M9", 191.080, 46.0], ["M9", 299.080, 34.0], ["M9", 299.080, 38.0], ["M9", 299.080, 42.0], ["M9", 299.080, 46.0], ["M9", 293.080, 34.0], ["M9", 293.080, 38.0], ["M9", 293.080, 42.0], ["M9", 293.080, 46.0], ["M9", 287.080, 34.0], ["M9", 287.080, 38.0], ["M9", 287.080, 42.0], ["M9", 287.080, 46.0], ["M9", 401.080, 34.0], ["M9", 401.080, 38.0], ["M9", 401.080, 42.0], ["M9", 401.080, 46.0], ["M9", 395.080, 34.0], ["M9", 395.080, 38.0], ["M9", 395.080, 42.0], ["M9", 395.080, 46.0], ["M9", 389.080, 34.0], ["M9", 389.080, 38.0], ["M9", 389.080, 42.0], ["M9", 389.080, 46.0], ["M9", 497.080, 34.0], ["M9", 497.080, 38.0], ["M9", 497.080, 42.0], ["M9", 497.080, 46.0], ["M9", 491.080, 34.0], ["M9", 491.080, 38.0], ["M9", 491.080, 42.0], ["M9", 491.080, 46.0], ["M9", 599.080, 34.0], ["M9", 599.080, 38.0], ["M9", 599.080, 42.0], ["M9", 599.080, 46.0], ["M9", 593.080, 34.0], ["M9", 593.080, 38.0], ["M9", 593.080, 42.0], ["M9", 593.080, 46.0], ["M9", 587.080, 34.0], ["M9", 587.080, 38.0], ["M9", 587.080, 42.0], ["M9", 587.080, 46.0], ["M9", 701.080, 34.0], ["M9", 701.080, 38.0], ["M9", 701.080, 42.0], ["M9", 701.080, 46.0], ["M9", 695.080, 34.0], ["M9", 695.080, 38.0], ["M9", 695.080, 42.0], ["M9", 695.080, 46.0], ["M9", 689.080, 34.0], ["M9", 689.080, 38.0], ["M9", 689.080, 42.0], ["M9", 689.080, 46.0], ["M9", 797.080, 34.0], ["M9", 797.080, 38.0], ["M9", 797.080, 42.0], ["M9", 797.080, 46.0], ["M9", 791.080, 34.0], ["M9", 791.080, 38.0], ["M9", 791.080, 42.0], ["M9", 791.080, 46.0], ["M9", 899.080, 34.0], ["M9", 899.080, 38.0], ["M9", 899.080, 42.0], ["M9", 899.080, 46.0], ["M9", 893.080, 34.0], ["M9", 893.080, 38.0], ["M9", 893.080, 42.0], ["M9", 893.080, 46.0], ["M9", 887.080, 34.0], ["M9", 887.080, 38.0], ["M9", 887.080, 42.0], ["M9", 887.080, 46.0], ["M9", 1001.080, 34.0], ["M9", 1001.080, 38.0], ["M9", 1001.080, 42.0], ["M9", 1001.080, 46.0], ["M9", 995.080, 34.0], ["M9", 995.080, 38.0], ["M9", 995.080, 42.0], ["M9", 995.080, 46.0], ["M9", 989.080, 34.0], ["M9", 989.080, 38.0], ["M9", 989.080, 42.0], ["M9", 989.080, 46.0], ["M9", 1097.080, 34.0], ["M9", 1097.080, 38.0], ["M9", 1097.080, 42.0], ["M9", 1097.080, 46.0], ["M9", 1091.080, 34.0], ["M9", 1091.080, 38.0], ["M9", 1091.080, 42.0], ["M9", 1091.080, 46.0], ["M9", 1199.080, 34.0], ["M9", 1199.080, 38.0], ["M9", 1199.080, 42.0], ["M9", 1199.080, 46.0], ["M9", 1193.080, 34.0], ["M9", 1193.080, 38.0], ["M9", 1193.080, 42.0], ["M9", 1193.080, 46.0], ["M9", 1187.080, 34.0], ["M9", 1187.080, 38.0], ["M9", 1187.080, 42.0], ["M9", 1187.080, 46.0], ["M9", 1301.080, 34.0], ["M9", 1301.080, 38.0], ["M9", 1301.080, 42.0], ["M9", 1301.080, 46.0], ["M9", 1295.080, 34.0], ["M9", 1295.080, 38.0], ["M9", 1295.080, 42.0], ["M9", 1295.080, 46.0], ["M9", 1289.080, 34.0], ["M9", 1289.080, 38.0], ["M9", 1289.080, 42.0], ["M9", 1289.080, 46.0], ["M9", 1397.080, 34.0], ["M9", 1397.080, 38.0], ["M9", 1397.080, 42.0], ["M9", 1397.080, 46.0], ["M9", 1391.080, 34.0], ["M9", 1391.080, 38.0], ["M9", 1391.080, 42.0], ["M9", 1391.080, 46.0], ["M9", 47.080, 84.0], ["M9", 47.080, 88.0], ["M9", 47.080, 92.0], ["M9", 47.080, 96.0], ["M9", 41.080, 84.0], ["M9", 41.080, 88.0], ["M9", 41.080, 92.0], ["M9", 41.080, 96.0], ["M9", 149.080, 84.0], ["M9", 149.080, 88.0], ["M9", 149.080, 92.0], ["M9", 149.080, 96.0], ["M9", 143.080, 84.0], ["M9", 143.080, 88.0], ["M9", 143.080, 92.0], ["M9", 143.080, 96.0], ["M9", 137.080, 84.0], ["M9", 137.080, 88.0], ["M9", 137.080, 92.0], ["M9", 137.080, 96.0], ["M9", 251.080, 84.0], ["M9", 251.080, 88.0], ["M9", 251.080, 92.0], ["M9", 251.080, 96.0], ["M9", 245.080, 84.0], ["M9", 245.080, 88.0], ["M9", 245.080, 92.0], ["M9", 245.080, 96.0], ["M9", 239.080, 84.0], ["M9", 239.080, 88.0], ["M9", 239.080, 92.0], ["M9", 239.080, 96.0], ["M9", 347.080, 84.0], ["M9", 347.080, 88.0], ["M9", 347.080, 92.0], ["M9", 347.080, 96.0], ["M9", 341.080, 84.0], ["M9", 341.080, 88.0], ["M9", 341.080, 92.0], ["M9", 341.080, 96.0], ["M9", 449.080, 84.0], ["M9", 449.080, 88.0], ["M9", 449.080, 92.0], ["M9", 449.080, 96.0], ["M9", 443.080, 84.0], ["M9", 443.080, 88.0], ["M9", 443.080, 92.0], ["M9", 443.080, 96.0], ["M9", 437.080, 84.0], ["M9", 437.080, 88.0], ["M9", 437.080, 92.0], ["M9", 437.080, 96.0], ["M9", 551.080, 84.0], ["M9", 551.080, 88.0], ["M9", 551.080, 92.0], ["M9", 551.080, 96.0], ["M9", 545.080, 84.0], ["M9", 545.080, 88.0], ["M9", 545.080, 92.0], ["M9", 545.080, 96.0], ["M9", 539.080, 84.0], ["M9", 539.080, 88.0], ["M9", 539.080, 92.0], ["M9", 539.080, 96.0], ["M9", 647.080, 84.0], ["M9", 647.080, 88.0], ["M9", 647.080, 92.0], ["M9", 647.080, 96.0], ["M9", 641.080, 84.0], ["M9", 641.080, 88.0], ["M9", 641.080, 92.0], ["M9", 641.080, 96.0], ["M9", 749.080, 84.0], ["M9", 749.080, 88.0], ["M9", 749.080, 92.0], ["M9", 749.080, 96.0], ["M9", 743.080, 84.0], ["M9", 743.080, 88.0], ["M9", 743.080, 92.0], ["M9", 743.080, 96.0], ["M9", 737.080, 84.0], ["M9", 737.080, 88.0], ["M9", 737.080, 92.0], ["M9", 737.080, 96.0], ["M9", 851.080, 84.0], ["M9", 851.080, 88.0], ["M9", 851.080, 92.0], ["M9", 851.080, 96.0], ["M9", 845.080, 84.0], ["M9", 845.080, 88.0], ["M9", 845.080, 92.0], ["M9", 845.080, 96.0], ["M9", 839.080, 84.0], ["M9", 839.080, 88.0], ["M9", 839.080, 92.0], ["M9", 839.080, 96.0], ["M9", 947.080, 84.0], ["M9", 947.080, 88.0], ["M9", 947.080, 92.0], ["M9", 947.080, 96.0], ["M9", 941.080, 84.0], ["M9", 941.080, 88.0], ["M9", 941.080, 92.0], ["M9", 941.080, 96.0], ["M9", 1049.080, 84.0], ["M9", 1049.080, 88.0], ["M9", 1049.080, 92.0], ["M9", 1049.080, 96.0], ["M9", 1043.080, 84.0], ["M9", 1043.080, 88.0], ["M9", 1043.080, 92.0], ["M9", 1043.080, 96.0], ["M9", 1037.080, 84.0], ["M9", 1037.080, 88.0], ["M9", 1037.080, 92.0], ["M9", 1037.080, 96.0], ["M9", 1151.080, 84.0], ["M9", 1151.080, 88.0], ["M9", 1151.080, 92.0], ["M9", 1151.080, 96.0], ["M9", 1145.080, 84.0], ["M9", 1145.080, 88.0], ["M9", 1145.080, 92.0], ["M9", 1145.080, 96.0], ["M9", 1139.080, 84.0], ["M9", 1139.080, 88.0], ["M9", 1139.080, 92.0], ["M9", 1139.080, 96.0], ["M9", 1247.080, 84.0], ["M9", 1247.080, 88.0], ["M9", 1247.080, 92.0], ["M9", 1247.080, 96.0], ["M9", 1241.080, 84.0], ["M9", 1241.080, 88.0], ["M9", 1241.080, 92.0], ["M9", 1241.080, 96.0], ["M9", 1349.080, 84.0], ["M9", 1349.080, 88.0], ["M9", 1349.080, 92.0], ["M9", 1349.080, 96.0], ["M9", 1343.080, 84.0], ["M9", 1343.080, 88.0], ["M9", 1343.080, 92.0], ["M9", 1343.080, 96.0], ["M9", 1337.080, 84.0], ["M9", 1337.080, 88.0], ["M9", 1337.080, 92.0], ["M9", 1337.080, 96.0], ["M9", 101.080, 134.0], ["M9", 101.080, 138.0], ["M9", 101.080, 142.0], ["M9", 101.080, 146.0], ["M9", 95.080, 134.0], ["M9", 95.080, 138.0], ["M9", 95.080, 142.0], ["M9", 95.080, 146.0], ["M9", 89.080, 134.0], ["M9", 89.080, 138.0], ["M9", 89.080, 142.0], ["M9", 89.080, 146.0], ["M9", 197.080, 134.0], ["M9", 197.080, 138.0], ["M9", 197.080, 142.0], ["M9", 197.080, 146.0], ["M9", 191.080, 134.0], ["M9", 191.080, 138.0], ["M9", 191.080, 142.0], ["M9", 191.080, 146.0], ["M9", 299.080, 134.0], ["M9", 299.080, 138.0], ["M9", 299.080, 142.0], ["M9", 299.080, 146.0], ["M9", 293.080, 134.0], ["M9", 293.080, 138.0], ["M9", 293.080, 142.0], ["M9", 293.080, 146.0], ["M9", 287.080, 134.0], ["M9", 287.080, 138.0], ["M9", 287.080, 142.0], ["M9", 287.080, 146.0], ["M9", 401.080, 134.0], ["M9", 401.080, 138.0], ["M9", 401.080, 142.0], ["M9", 401.080, 146.0], ["M9", 395.080, 134.0], ["M9", 395.080, 138.0], ["M9", 395.080, 142.0], ["M9", 395.080, 146.0], ["M9", 389.080, 134.0], ["M9", 389.080, 138.0], ["M9", 389.080, 142.0], ["M9", 389.080, 146.0], ["M9", 497.080, 134.0], ["M9", 497.080, 138.0], ["M9", 497.080, 142.0], ["M9", 497.080, 146.0], ["M9", 491.080, 134.0], ["M9", 491.080, 138.0], ["M9", 491.080, 142.0], ["M9", 491.080, 146.0], ["M9", 599.080, 134.0], ["M9", 599.080, 138.0], ["M9", 599.080, 142.0], ["M9", 599.080, 146.0], ["M9", 593.080, 134.0], ["M9", 593.080, 138.0], ["M9", 593.080, 142.0], ["M9", 593.080, 146.0], ["M9", 587.080, 134.0], ["M9", 587.080, 138.0], ["M9", 587.080, 142.0], ["M9", 587.080, 146.0], ["M9", 701.080, 134.0], ["M9", 701.080, 138.0], ["M9", 701.080, 142.0], ["M9", 701.080, 146.0], ["M9", 695.080, 134.0], ["M9", 695.080, 138.0], ["M9", 695.080, 142.0], ["M9", 695.080, 146.0], ["M9", 689.080, 134.0], ["M9", 689.080, 138.0], ["M9", 689.080, 142.0], ["M9", 689.080, 146.0], ["M9", 797.080, 134.0], ["M9", 797.080, 138.0], ["M9", 797.080, 142.0], ["M9", 797.080, 146.0], ["M9", 791.080, 134.0], ["M9", 791.080, 138.0], ["M9", 791.080, 142.0], ["M9", 791.080, 146.0], ["M9", 899.080, 134.0], ["M9", 899.080, 138.0], ["M9", 899.080, 142.0], ["M9", 899.080, 146.0], ["M9", 893.080, 134.0], ["M9", 893.080, 138.0], ["M9", 893.080, 142.0], ["M9", 893.080, 146.0], ["M9", 887.080, 134.0], ["M9", 887.080, 138.0], ["M9", 887.080, 142.0], ["M9", 887.080, 146.0], ["M9", 1001.080, 134.0], ["M9", 1001.080, 138.0], ["M9", 1001.080, 142.0], ["M9", 1001.080, 146.0], ["M9", 995.080, 134.0], ["M9", 995.080, 138.0], ["M9", 995.080, 142.0], ["M9", 995.080, 146.0], ["M9", 989.080, 134.0], ["M9", 989.080, 138.0], ["M9", 989.080, 142.0], ["M9", 989.080, 146.0], ["M9", 1097.080, 134.0], ["M9", 1097.080, 138.0], ["M9", 1097.080, 142.0], ["M9", 1097.080, 146.0], ["M9", 1091.080, 134.0], ["M9", 1091.080, 138.0], ["M9", 1091.080, 142.0], ["M9", 1091.080, 146.0], ["M9", 1199.080, 134.0], ["M9", 1199.080, 138.0], ["M9", 1199.080, 142.0], ["M9", 1199.080, 146.0], ["M9", 1193.080, 134.0], ["M9", 1193.080, 138.0], ["M9", 1193.080, 142.0], ["M9", 1193.080, 146.0], ["M9", 1187.080, 134.0], ["M9", 1187.080, 138.0], ["M9", 1187.080, 142.0], ["M9", 1187.080, 146.0], ["M9", 1301.080, 134.0], ["M9", 1301.080, 138.0], ["M9", 1301.080, 142.0], ["M9", 1301.080, 146.0], ["M9", 1295.080, 134.0], ["M9", 1295.080, 138.0], ["M9", 1295.080, 142.0], ["M9", 1295.080, 146.0], ["M9", 1289.080, 134.0], ["M9", 1289.080, 138.0], ["M9", 1289.080, 142.0], ["M9", 1289.080, 146.0], ["M9", 1397.080, 134.0], ["M9", 1397.080, 138.0], ["M9", 1397.080, 142.0], ["M9", 1397.080, 146.0], ["M9", 1391.080, 134.0], ["M9", 1391.080, 138.0], ["M9", 1391.080, 142.0], ["M9", 1391.080, 146.0]]

# Register writes take at most 26 data bits, and bits 31 to 26 are reserved in every register, so
# synthesis leaves them unread.
[[allow]]
what = "unread_input"
names = ["w_reg_wdata[26]", "w_reg_wdata[27]", "w_reg_wdata[28]", "w_reg_wdata[29]", "w_reg_wdata[30]", "w_reg_wdata[31]"]
reason = "reserved bits of the register write data, read by no register"
