source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# No case analysis here: the flow leaves scan_en and test_mode free, so that
# hold on the shift paths behind the clock gates is timed and repaired too.

source constraints/det_tile_ports.sdc
