kind = "block"
kit = "ihp-sg13g2"

# the framer core as a hard macro for a host SoC: olr_core of revision 2
# without the pad ring; twice the 17,700 cells of the first synthesis, as
# for the chip, since the pads are a few hundred of them
cells = 36000

# the 2% static drop per core rail at 1.25 times the larger of full-load
# functional and all-engine MBIST power is shared with the host's grid,
# since the drops add: 1% for the macro, restated at the larger workload's
# own power
[limits]
ir_drop_pct = 0.8

# TopMetal2 is left to the host's straps and fill
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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

# Budgets count from the mean clock arrival at the macro's registers, which
# the host's tree matches at its own. In shift spi_miso is masked by the
# tester and only has to settle within the shift cycle in which it changes.
[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 0.0]
against = "mean"

# The host's DSP and host logic sit beside the macro on the same clock and
# may launch and capture in any cycle, so the ports are single-cycle: the
# macro has 40% of the period and the host's wiring 60%.
[[timing.port]]
name = ["dsp_*", "host_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 200
against = "mean"

# spi_miso changes on the falling edge and is sampled on the next rising one,
# so half of the 100 ns period is shared: the board keeps its 40 ns, and the
# host's clock and output pads into 10 pF and its wiring take 6 ns more
[[timing.port]]
name = "spi_miso"
modes = ["func", "capture", "mbist", "jtag"]
output_ns = [0.0, 46.0]
against = "mean"

# The board keeps its 40% of the SPI and TCK periods, and the host's pads and
# wiring take a tenth more.
[[timing.port]]
name = ["spi_*", "jtag_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 200
against = "mean"

# clock, reset and test pins: the chip's 40% outside its pads, and 5% more
# for the host's pad and wiring, which leaves the macro's reset tree the time
# that the chip's had behind its pad
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_2"
load_ff = 200
against = "mean"

# sustained line rate of fully loaded symbols, 4,096 tones of 15 bits at
# 4,000 symbols a second, from the chip's bench with the macro in place
[[goal]]
figure = "bench_line_kbps"
min = 245760

[[goal]]
figure = "bench_max_first_tone_cycles"
max = 8

[[goal]]
figure = "bench_max_tone_burst_cycles"
max = 12288

# a square core at 53% utilization of the chip core's cells and macros,
# 2,090 um at most as the chip's limits derive, and at most 20 um on each
# side for the pins and the grid's edge: 2,130 x 2,130 um
[[goal]]
figure = "die_area_um2"
max = 4540000
