include = "signoff/mimo_detector.limits.toml"
design = "designs/mimo_detector.json"

# Partition views and the top's flow results; -D moves them, for example to a trial abstract
[vars]
tile_views = "build/det_tile/views"
top_results = "build/mimo_detector/results"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mimo_detector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_detector_shift.sdc"]

# MACROS
# The SRAMs sit inside det_tile. Its power at the top defaults to the partition's own workload run,
# which counts its four SRAMs at 1.5 mW each, so no macro_mw is set here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "det_tile"
lef = "$tile_views/det_tile.lef"
gds = "$tile_views/det_tile.gds"
lib = { slow = "$tile_views/det_tile_SS.lib", typical = "$tile_views/det_tile_TT.lib", fast = "$tile_views/det_tile_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flops replace the plain flops after synthesis, and the chains through the four partitions and the top's own segment are stitched after placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two flip-flops of reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so in shift rst_n drives the reset pipeline directly and is held static while the chains shift"
