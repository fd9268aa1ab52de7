source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# No case analysis here: the flow leaves scan_en and test_mode free, so that
# hold on the shift paths behind the clock gates is timed and repaired too.

source constraints/det_tile_ports.sdc

# scan_en and test_mode change only between the functional and shift modes,
# never within one, so their setup to the clock gates' test enables is not
# timed at 941 ps here. Sign-off holds both constant in each mode, and their
# hold checks stay.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# scan_in feeds only the chains' first scan inputs, which the function never
# reads (see det_tile_func.sdc). Its setup at 941 ps is left to the shift mode,
# and its hold check stays, so that hold against the early arrival is repaired.
set_false_path -setup -from [get_ports {scan_in[*]}]
