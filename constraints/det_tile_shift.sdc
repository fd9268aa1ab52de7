# SHIFT CLOCK AND PORT BUDGETS
# Data ports keep 30% of the period. A scan port between two partitions passes
# the top's lockup latch, which opens at the half cycle, so it gets 60%.
set period 10000
array set port_delay {
  tone     3000
  factor   3000
  reset    3000
  test     3000
  scan_in  6000
  llr      3000
  scan_out 6000
}
array set port_early {
  input  -50
  output -10
}

source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/det_tile_ports.sdc
