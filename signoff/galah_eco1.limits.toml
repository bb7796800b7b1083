kind = "block"
kit = "ihp-sg13g2"
cells = 64000   # ceiling: twice the planned 32,000 placed cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6   # 2% of 1.2 V at 1.25 times full-load power, since static drop scales with current

# The chip's ports are its bond pads, on TopMetal2, and the command counts
# ports against top_layer, so signal routing on Metal1 to Metal5 is held by
# the project's own check of the routed layout instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tag_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# TAG PORT
[[timing.port]]
name = "tag_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# SPI
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# OUTLINE
# Fixed at RTL freeze: the die whose L, less macros, halos and the reserved
# corner, gives the frozen design's cells 52% utilization (2,970 x 2,450 um).
[[goal]]
figure = "die_area_um2"
max = 7276500

# THROUGHPUT
[[goal]]
figure = "bench_g2_peak_updates_per_cycle"
min = 7.9

[[goal]]
figure = "bench_peak_pulses_per_cycle"
min = 0.99
