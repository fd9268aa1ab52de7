source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/det_tile_ports.sdc

# SCAN INPUTS
# With scan_en held at 0 every scan flop takes its functional input, and the
# sign-off's equivalence check compares the netlist so against the RTL, in
# which scan_in is read by nothing. Its setup at 941 ps is therefore not
# timed in this mode; the shift mode times it, and its hold check stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
