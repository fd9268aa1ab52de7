set clk_period 10000
set port_budgets shift

# SCAN TEST MODE
# A scan test runs wholly under the 10 ns clock with test_mode at 1, which bypasses the reset synchronizer.
# scan_en falls for each capture and rises for the next shift, so it is left free and timed into every SE
# pin and clock gate like any input.
set_case_analysis 1 [get_ports test_mode]
set reset_bypass 1

source constraints/mimo_detector_common.sdc
