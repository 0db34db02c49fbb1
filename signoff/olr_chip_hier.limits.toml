kind = "block"
kit = "ihp-sg13g2"

# the chip on the hard macro olr_core: at this level the 96 pads and the
# macro, about 100 cells, and twice that as a ceiling
cells = 200

# 2% of the core supply at 1.25 times the larger of full-load functional
# and all-engine MBIST power is shared with the macro, since the drops of the
# two levels add: 1% for this level's grid from the supply pads to the
# straps over the macro, restated at the larger workload's own power
[limits]
ir_drop_pct = 0.8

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

# outline: the macro's die of 2,112.96 x 2,109.24 um, at most 30 um between
# it and the core's edge on each side, and the chip's 380 um of ring gap,
# pads, bond pads and seal-ring clearance on each side: a die of
# 2,933 x 2,930 um at most
[[goal]]
figure = "die_area_um2"
max = 8600000
