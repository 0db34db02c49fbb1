kind = "block"
kit = "ihp-sg13g2"

# twice the 17,700 cells that the first synthesis counted with five
# MBIST engines, which replaced the planned 32,000 as the estimate
cells = 36000

# 2% of the core supply at 1.25 times the larger of full-load functional
# and all-engine MBIST power, restated at the larger workload's own power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# shift clocks from the tester
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# mission clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# dsp and host ports move one word every third cycle, so the output
# budget of 12 ns from the clock pad is 3 x 9.435 - 12 ns against the third edge
[[timing.port]]
name = ["dsp_*", "host_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [2.0, 14.0]
output_ns = [0.0, 16.305]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# in shift spi_sck is the tester's 40 ns scan clock, not the SPI's own;
# spi_miso is no scan output and is masked by the tester there, so it only
# has to settle within the shift cycle in which it changes
[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 0.0]
against = "pin"

[[timing.port]]
name = ["spi_*", "jtag_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# clock, reset and test pins
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# sustained line rate of fully loaded symbols, 4,096 tones of 15 bits at 4,000 symbols a second
[[goal]]
figure = "bench_line_kbps"
min = 245760

[[goal]]
figure = "bench_max_first_tone_cycles"
max = 8

[[goal]]
figure = "bench_max_tone_burst_cycles"
max = 12288

# outline of a square core at 53% utilization: the 2.29 mm2 of cells and
# macros placed at RTL freeze need a core of 2,079 um, and 53% still holds
# at 0.47 mm2 of cells with a core of 2,090 um; with the 380 um ring of pad
# gap, pads, bond pads and seal-ring clearance on each side and row
# snapping, that is a die of 2,850 x 2,854 um at most
[[goal]]
figure = "die_area_um2"
max = 8135000
