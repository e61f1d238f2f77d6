# Wavefront window buffer, 1.15 GHz speed grade: the specification's limits
#
# The same block as the 1.06 GHz grade, whose limits are its own: the same
# function cycle for cycle, SRAMs, outline, pins, keep-out and layers, closed
# at 870 ps. The port budgets keep their share of the core period (0.403 of
# it at the lanes, 0.498 at the DMA), and each SRAM's power estimate scales
# with the clock rate (3.5 mW at 1.06 GHz, 3.8 mW at 1.15 GHz).
kind = "block"
kit = "asap7"

# Planned at about 48,000 cells; the size check allows 1.5 times this,
# 96,000, which is twice the planned figure.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.8

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

# Lanes, south edge

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
output_ns = [0.0, 0.351]

[[timing.port]]
name = ["writeback_*"]
modes = ["func"]
input_ns = [0.0, 0.351]

# Tile DMA, north edge

[[timing.port]]
name = ["refill_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]

# Configuration ring, west edge

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Drivers and loads at every port, in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and the latencies that the architecture fixes

[[goal]]
figure = "bench_tile_cycles"
max = 150

[[goal]]
figure = "bench_max_tap_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_writeback_latency_cycles"
max = 4

# Outline fixed at RTL freeze: die 237.60 x 198.72 um (1.2:1), from the
# 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 47216
