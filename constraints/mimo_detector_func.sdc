set clk_period 941
set port_budgets func

# FUNCTIONAL MODE
# Scan shift and test bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mimo_detector_common.sdc

# SCAN LINKS INTO THE PARTITIONS
# With scan_en held at 0 the chains' entry registers and lockup latches feed
# only the partitions' scan_in, which the function never reads: the sign-off's
# equivalence check compares the netlist with scan_en at 0 against the RTL,
# where a partition's scan_in is unread. Their setup at 941 ps is therefore not
# timed in this mode; the shift mode times it, and their hold checks stay.
set_false_path -setup -from [get_cells {scan_entry* scan_lockup_tile*}]
