# Detector partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 170000                     # twice the planned 85,000 cells of one tile, as corrected at its first synthesis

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

# OUTLINE AT RTL FREEZE
# The partition's die at the 53% starting utilization of the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 36700
