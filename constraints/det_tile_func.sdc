source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/det_tile_ports.sdc
