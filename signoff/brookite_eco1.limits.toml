# Brookite-TSI chip, metal-only revision of the released layout, held to the same limits
kind = "block"
kit = "ihp-sg13g2"

# Planned 31,000 cell instances, held here at twice that as a ceiling
cells = 62000

# CORNERS
# Setup at the slow corner, hold at slow and fast; pad and SRAM views are added by the project
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# CLOCKS
# Modes: func (functional), shift (scan shift at 20 MHz on every clock pin), bist (memory BIST at 100 MHz)
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["c16i"]
modes = ["func", "bist"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["c16i", "sclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 10.0

# PORTS
# Stream inputs and frame pulses, at the C16I pin
[[timing.port]]
name = ["sti*", "fpi", "mfi"]
modes = ["func", "bist"]
input_ns = [2.0, 30.0]

# Stream outputs, C16O and FPO: clock-to-out, enable and disable within 12 ns of the C16I pin, into 10 pF
[[timing.port]]
name = ["sto*", "c16o", "fpo"]
modes = ["func", "bist"]
output_ns = [0.0, 49.035]
load_ff = 10000.0

# SPI, at the SCLK pin
[[timing.port]]
name = ["cs_n", "mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["miso"]
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 10000.0

# Scan shift: tester strobes at 20 MHz on the same pins
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# POWER AND LAYOUT
[limits]
# 2% per rail at 1.25 times full-load power, so 1.6% at the full-load workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# THROUGHPUT
# Fewest output bytes delivered and checked in any complete frame of the full-load workload
[[goal]]
figure = "bench_bytes_per_frame"
min = 8192

# OUTLINE
# 3,050 um square die, from 52% core utilization with the frozen design's cells and eight macros
[[goal]]
figure = "die_area_um2"
max = 9302500
