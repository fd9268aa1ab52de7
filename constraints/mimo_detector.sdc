set clk_period 941
set port_budgets func

# scan_en and test_mode are left free here, although sign-off holds them by case analysis. The kit's ICG
# passes no edge in the timer while its test enable is held at 1, so a held scan_en would leave the
# shift paths behind the gates without hold repair.
# Every port delay is widened by the margin of constraints/reference_margin.tcl, since the flow's sessions
# load several corners; sign-off's SDCs leave port_margin unset.
source constraints/reference_margin.tcl
set port_margin auto
source constraints/mimo_detector_common.sdc

# SCAN AND TEST CONTROLS
# scan_en and test_mode change only between the functional and shift modes, never within one, so their
# own transitions need not settle in the 941 ps period (sign-off holds both constant in each mode).
# Timed at 941 ps, scan_en to the partitions' scan enable trees and test_mode through the reset bypass
# would set the top's timing. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_en test_mode}]
