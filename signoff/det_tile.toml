include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/results/1_2_yosys.v"
odb = "build/det_tile/results/6_final.odb"
gds = "build/det_tile/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/det_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile_shift.sdc"]

# PORT BUDGETS
# The first budget table: half the period less the setup uncertainty on
# each side of every functional port, 30% of the period in shift.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flops replace the plain flops after synthesis, and the chains are stitched after placement"
