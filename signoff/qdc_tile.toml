include = "signoff/qdc_tile.limits.toml"
design = "designs/qdc_tile.json"

[files]
synth = "build/qdc_tile/synth.v"
def = "build/qdc_tile/final.def"
gds = "build/qdc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdc_tile_shift.sdc"]

# array channels and snapshot ports: the top's 300 ps, plus 40 ps for its port buffer and wire,
# 20 ps of residual skew between the tiles' clock pins and 60 ps of on-chip variation on the top's
# clock trunk (specification, Port budgets)
[[timing.port]]
name = ["n_*", "s_*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# top logic, registered on both sides
[[timing.port]]
name = ["rst_n", "cmd_*", "drained", "tokens_due", "late", "sram_*", "snap_*", "scan_*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# The gate bench binds edge counters to the kit's clock gate cells, which the main bench may not
# reach, so it counts for the mutant and coverage checks alone.
[[extra_bench]]
top = "qdc_tile_tb"
files = ["tb/qdc_tb_pkg.sv", "tb/qdc_tile_tb.sv", "tb/qdc_gate_probe.sv"]
plusargs = ["+test=gates"]
