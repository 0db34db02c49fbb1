# scan shift from the tester
set clk_period 40.0
set spi_period 40.0
set jtag_period 50.0
# the dsp and host ports are the chain heads and tails here and move every
# shift cycle, and spi_miso is masked by the tester (Test mode section of the
# specification), so it only has to settle within its shift cycle
set port_cycles 1
set spi_miso_max 0.0

# the tester drives spi_sck on the edges of clk, and lockup latches join the
# two domains inside the macro, so they are timed together and crossings.sdc
# is left out
source constraints/olr_chip_hier/clocks.sdc

# shift mode holds test_mode; scan_en stays free and is timed as a tester
# input, so that the shift paths at the macro's pins are timed for hold
set_case_analysis 1 [get_ports test_mode]

source constraints/olr_chip_hier/ports.sdc
