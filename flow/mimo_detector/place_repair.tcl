# SCAN CHAINS
# The chains are stitched on the legal placement, since the guides leave registers stacked on their boxes'
# edges after global placement.
source flow/mimo_detector/place_scan.tcl

# REPAIR AFTER LEGALIZATION
# The guides move the spine and root registers after global placement, so slew, capacitance and setup
# are repaired again on the legal placement. Setup repair removes buffers, so slew is repaired once more
# after it. Hold waits for the clock tree, whose arrivals it depends on.
#
# The spine's nets run up to 330 um from the root to the far pair. Run 9 repaired them by estimated slew
# alone, and sign-off found 49 pins at SS over the 320 ps limit on the extracted wires (445 ps on a far
# pair's factor line). Every wire is therefore cut at 80 um, and slew is repaired to 80% of the limit,
# which leaves room for the difference between the estimate and the extracted wires.
set max_wire_length 80
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 20 -verbose
repair_timing -setup -repair_tns 100 -verbose
repair_design -max_wire_length $max_wire_length -slew_margin 20
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
