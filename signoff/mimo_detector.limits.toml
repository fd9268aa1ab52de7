# Detector subsystem top: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                      # twice the estimated 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# OBSERVATIONS FROM THE FFT
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# FACTOR LOADS FROM CHANNEL ESTIMATION
[[timing.port]]
name = ["fac_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# LLR WORDS TO THE LDPC DECODER
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# EVERY PORT IN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_tone_rate_mtps"
min = 354.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 48

# OUTLINE AT RTL FREEZE
# The bounding box of the L, with four partitions of the frozen RTL, the spine and the leg.
[[goal]]
figure = "die_area_um2"
max = 325300
