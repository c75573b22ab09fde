include = "signoff/qdc_top.limits.toml"
design = "design.json"

[files]
synth = "build/qdc_top/synth.v"
def = "build/qdc_top/final.def"
gds = "build/qdc_top/final.gds"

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

# hardened tile, placed eight times
[[macro]]
name = "qdc_tile"
lef = "build/qdc_tile/qdc_tile.lef"
gds = "build/qdc_tile/qdc_tile.gds"
lib = { slow = "build/qdc_tile/qdc_tile_slow.lib", typical = "build/qdc_tile/qdc_tile_typical.lib", fast = "build/qdc_tile/qdc_tile_fast.lib" }

# The SRAMs stand on their side, where a via onto a pin of the kit's abstract shorts its
# obstruction. The layout uses a copy whose obstruction and M4 supply shapes stop 0.2 um short
# of the pin edge (flow/top/sram_abstract.tcl); the macro has no drawn view behind either.
[[macro]]
name = "fakeram7_2048x39"
lef = "build/qdc_top/fakeram7_2048x39.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched in the layout, and the tiles' chains come with their hardened views"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan flops, whose data input passes the plain scan multiplexer"

# Bumps on a 50 um checkerboard, VDD and VSS alternating, each feeding the M9 straps under its
# 16 um pad (written by flow/top/bump_sources.tcl from the floorplan).
[power]
sources.VDD = [["M9", 32.080, 25.0], ["M9", 22.080, 25.0], ["M9", 132.080, 25.0], ["M9", 122.080, 25.0], ["M9", 232.080, 25.0], ["M9", 222.080, 25.0], ["M9", 332.080, 25.0], ["M9", 322.080, 25.0], ["M9", 432.080, 25.0], ["M9", 422.080, 25.0], ["M9", 532.080, 25.0], ["M9", 522.080, 25.0], ["M9", 632.080, 25.0], ["M9", 622.080, 25.0], ["M9", 732.080, 25.0], ["M9", 722.080, 25.0], ["M9", 832.080, 25.0], ["M9", 822.080, 25.0], ["M9", 932.080, 25.0], ["M9", 922.080, 25.0], ["M9", 1032.080, 25.0], ["M9", 1022.080, 25.0], ["M9", 82.080, 75.0], ["M9", 72.080, 75.0], ["M9", 182.080, 75.0], ["M9", 172.080, 75.0], ["M9", 282.080, 75.0], ["M9", 272.080, 75.0], ["M9", 382.080, 75.0], ["M9", 372.080, 75.0], ["M9", 482.080, 75.0], ["M9", 472.080, 75.0], ["M9", 582.080, 75.0], ["M9", 572.080, 75.0], ["M9", 682.080, 75.0], ["M9", 672.080, 75.0], ["M9", 782.080, 75.0], ["M9", 772.080, 75.0], ["M9", 882.080, 75.0], ["M9", 872.080, 75.0], ["M9", 982.080, 75.0], ["M9", 972.080, 75.0], ["M9", 1082.080, 75.0], ["M9", 1072.080, 75.0], ["M9", 32.080, 125.0], ["M9", 22.080, 125.0], ["M9", 132.080, 125.0], ["M9", 122.080, 125.0], ["M9", 232.080, 125.0], ["M9", 222.080, 125.0], ["M9", 332.080, 125.0], ["M9", 322.080, 125.0], ["M9", 432.080, 125.0], ["M9", 422.080, 125.0], ["M9", 532.080, 125.0], ["M9", 522.080, 125.0], ["M9", 632.080, 125.0], ["M9", 622.080, 125.0], ["M9", 732.080, 125.0], ["M9", 722.080, 125.0], ["M9", 832.080, 125.0], ["M9", 822.080, 125.0], ["M9", 932.080, 125.0], ["M9", 922.080, 125.0], ["M9", 1032.080, 125.0], ["M9", 1022.080, 125.0]]
sources.VSS = [["M9", 77.080, 25.0], ["M9", 67.080, 25.0], ["M9", 177.080, 25.0], ["M9", 167.080, 25.0], ["M9", 277.080, 25.0], ["M9", 267.080, 25.0], ["M9", 377.080, 25.0], ["M9", 367.080, 25.0], ["M9", 477.080, 25.0], ["M9", 467.080, 25.0], ["M9", 577.080, 25.0], ["M9", 567.080, 25.0], ["M9", 677.080, 25.0], ["M9", 667.080, 25.0], ["M9", 777.080, 25.0], ["M9", 767.080, 25.0], ["M9", 877.080, 25.0], ["M9", 867.080, 25.0], ["M9", 977.080, 25.0], ["M9", 967.080, 25.0], ["M9", 1077.080, 25.0], ["M9", 1067.080, 25.0], ["M9", 27.080, 75.0], ["M9", 17.080, 75.0], ["M9", 127.080, 75.0], ["M9", 117.080, 75.0], ["M9", 227.080, 75.0], ["M9", 217.080, 75.0], ["M9", 327.080, 75.0], ["M9", 317.080, 75.0], ["M9", 427.080, 75.0], ["M9", 417.080, 75.0], ["M9", 527.080, 75.0], ["M9", 517.080, 75.0], ["M9", 627.080, 75.0], ["M9", 617.080, 75.0], ["M9", 727.080, 75.0], ["M9", 717.080, 75.0], ["M9", 827.080, 75.0], ["M9", 817.080, 75.0], ["M9", 927.080, 75.0], ["M9", 917.080, 75.0], ["M9", 1027.080, 75.0], ["M9", 1017.080, 75.0], ["M9", 77.080, 125.0], ["M9", 67.080, 125.0], ["M9", 177.080, 125.0], ["M9", 167.080, 125.0], ["M9", 277.080, 125.0], ["M9", 267.080, 125.0], ["M9", 377.080, 125.0], ["M9", 367.080, 125.0], ["M9", 477.080, 125.0], ["M9", 467.080, 125.0], ["M9", 577.080, 125.0], ["M9", 567.080, 125.0], ["M9", 677.080, 125.0], ["M9", 667.080, 125.0], ["M9", 777.080, 125.0], ["M9", 767.080, 125.0], ["M9", 877.080, 125.0], ["M9", 867.080, 125.0], ["M9", 977.080, 125.0], ["M9", 967.080, 125.0], ["M9", 1077.080, 125.0], ["M9", 1067.080, 125.0]]
