# Detector partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the estimated 25,000 cells of one tile

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.5 }

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
