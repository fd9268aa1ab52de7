set clk_period 941
set port_budgets func
set reset_bypass 1

# scan_en and test_mode are left free here, so that one SDC repairs hold for both sign-off modes, and
# rst_n's bypass is timed as in the shift mode.
# Every port delay is widened by the margin of constraints/reference_margin.tcl, since the flow's sessions
# load several corners; sign-off's SDCs leave port_margin unset.
source constraints/reference_margin.tcl
set port_margin auto
source constraints/mimo_detector_common.sdc

# SCAN AND TEST CONTROLS
# scan_en switches only under the 10 ns test clock, where the sign-off's shift mode times its setup, and
# test_mode stays at one value through a test. So their setup is not timed at 941 ps here, where scan_en
# to the partitions' scan enable trees and test_mode through the reset bypass would set the top's timing.
# Their hold checks stay.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# rst_n reaches registers' data pins only through the reset bypass, that is with test_mode at 1 and under
# the 10 ns test clock, where the shift mode times its setup. Timed at 941 ps here it read -101.7 ps, and
# the top's round upsized a buffer on that tree for it (build of 35d7b4a). Its hold stays, and so does
# the one-period bound to the synchronizer's clear pins, which the timer counts among the data pins.
set clear_names [lmap pin $reset_clears {get_full_name $pin}]
set bypass_ends [lmap pin [all_registers -data_pins] {
    if {[get_full_name $pin] in $clear_names} continue
    set pin
}]
set_false_path -setup -from [get_ports rst_n] -to $bypass_ends
