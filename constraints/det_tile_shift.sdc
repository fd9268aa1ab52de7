# SHIFT CLOCK AND PORT BUDGETS
set period 10000
set shift_delay [expr {0.3 * $period}]
array set port_delay [list tone $shift_delay factor $shift_delay llr $shift_delay control $shift_delay]

source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/det_tile_ports.sdc
