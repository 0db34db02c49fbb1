# scan shift from the tester
set clk_period 40.0
set spi_period 40.0
set jtag_period 50.0
# spi_miso is no scan output and the tester masks it, so only the host's pads
# and wiring stay outside: it has to reach the host's pin by the next rising
# edge
set spi_miso_outside 6.0

# the tester drives spi_sck on the edges of clk, and lockup latches join the
# two domains, so they are timed together and crossings.sdc is left out
source constraints/olr_core/clocks.sdc

# the host drives spi_sck with clk, within 0.2 ns of it at the pins, and that
# skew adds to the uncertainty of every path between the two
foreach {from to} {clk spi_sck spi_sck clk} {
    set_clock_uncertainty -setup 0.5 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.25 -from [get_clocks $from] -to [get_clocks $to]
}

# shift mode holds test_mode; scan_en stays free and is timed as a tester
# input, so that the shift paths get hold repair
set_case_analysis 1 [get_ports test_mode]

source constraints/olr_core/ports.sdc
source constraints/olr_core/crossings_jtag.sdc
