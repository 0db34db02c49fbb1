# at-speed scan capture
set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0
# of the half period after the falling edge, the board keeps 40 ns and the
# host's pads into 10 pF and its wiring 6 ns
set spi_miso_outside 46.0

source constraints/olr_core/clocks.sdc

# capture mode holds the test pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/olr_core/ports.sdc
source constraints/olr_core/crossings.sdc
source constraints/olr_core/crossings_jtag.sdc
