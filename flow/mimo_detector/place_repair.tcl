# SCAN CHAINS
# The chains are stitched on the legal placement, since the guides leave registers stacked on their boxes'
# edges after global placement.
source flow/mimo_detector/place_scan.tcl

# REPAIR AFTER LEGALIZATION
# The guides move the spine and root registers after global placement, so slew, capacitance and setup
# are repaired again on the legal placement. Setup repair removes buffers, so slew is repaired once more
# after it. Hold waits for the clock tree, whose arrivals it depends on.
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_design
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
