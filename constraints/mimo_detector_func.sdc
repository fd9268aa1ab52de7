set clk_period 941
set port_budgets func

# FUNCTIONAL MODE
# Scan shift and test bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set reset_bypass 0

source constraints/mimo_detector_common.sdc

# SCAN LINKS INTO THE PARTITIONS
# With scan_en held at 0 the chains' entry registers and lockup latches feed
# only the partitions' scan_in, which the function never reads: the sign-off's
# equivalence check compares the netlist with scan_en at 0 against the RTL,
# where a partition's scan_in is unread. Their setup at 941 ps is therefore not
# timed in this mode; the shift mode times it, and their hold checks stay.
set_false_path -setup -from [get_cells {scan_entry* scan_lockup_tile*}]

# SCAN LINKS OUT OF THE PARTITIONS
# The lockup latches between partitions feed nothing but the next partition's scan_in, so what reaches
# their D pins in this mode is never seen either; their setup is left to the shift mode too. Run 11's
# flat timing had u_tile1's scan_out[0] and [1] at 664.3 and 652.3 ps of the 650 ps func budget, as the
# latch they feed borrows from its transparent phase. Proof: flow/check_scan_links.py (make own-checks)
# shows that each of these latches drives only the next partition's scan_in, and the partition's
# equivalence check at scan_en 0, against RTL in which scan_in is unread, shows that the partition
# never reads it in this mode.
set_false_path -setup -to [get_pins {scan_lockup_tile*/D}]
