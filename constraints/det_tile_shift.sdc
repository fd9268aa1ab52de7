# TEST CLOCK AND PORT BUDGETS
# Data ports keep 30% of the period. A scan port between two partitions passes
# the top's lockup latch, which opens at the half cycle, so it gets 60%.
# scan_en and test_mode come from the top's ports through buffers alone, so the
# partition's side holds the top's 30% and the top's tree, which took up to
# 3406 ps at SS to the far copies: 65%.
set period 10000
array set port_delay {
  tone     3000
  factor   3000
  reset    3000
  test     6500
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
# A scan test runs wholly under the 10 ns clock, and scan_en falls for each
# capture and rises for the next shift, so this mode leaves it free and times
# it into every SE pin and clock gate like a data input. test_mode is unread
# in the partition.

source constraints/det_tile_ports.sdc
