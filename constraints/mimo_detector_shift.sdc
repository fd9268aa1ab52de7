set clk_period 10000
set port_budgets shift

# SCAN SHIFT MODE
# Shift holds scan_en and test_mode at 1: clock gates open and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/mimo_detector_common.sdc
