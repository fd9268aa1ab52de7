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
# The revised table of doc/budgets.rst. The top may use up to the maximum on its
# side of each port, and its early paths may arrive 50 ps before the mean clock
# arrival at an input, 10 ps at an output.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.050, 0.456]
output_ns = [-0.010, 0.456]

[[timing.port]]
name = ["tone_*", "fac_*", "rst_n"]
modes = ["func"]
input_ns = [-0.050, 0.540]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.050, 0.700]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.010, 0.650]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.050, 3.0]
output_ns = [-0.010, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.050, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.010, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"

# POWER AND DROP
# Activity is taken over the workload's first symbol at the full tone rate, from its first tone in to its
# last LLR out, so reset and the factor load are left out. The partition is fed over its M6 supply pins,
# where the top joins it, so it needs no sources.
[power]
corner = "TT"
workload = "test=workload,case=workload"
from_ns = "symbol_start_ns"
to_ns = "symbol_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no reset synchronizer, so test_mode has nothing to bypass inside it. The port is kept so that every copy and the top share one test interface, and the top's reset synchronizer reads it."
