set clk_period 941
set port_budgets func

# FUNCTIONAL MODE
# Scan shift and test bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mimo_detector_common.sdc
