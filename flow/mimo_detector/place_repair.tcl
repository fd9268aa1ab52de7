# REPAIR AFTER LEGALIZATION
# The guides move the spine and root registers after global placement, so slew, capacitance and setup
# are repaired again on the legal placement. Hold waits for the clock tree, whose arrivals it depends on.
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
