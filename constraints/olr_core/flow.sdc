# implementation constraints of the hard macro: mission clocks with test_mode
# and scan_en free, so that the shift paths get hold repair too
set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0
# of the half period after the falling edge, the board keeps 40 ns and the
# host's pads into 10 pF and its wiring 6 ns
set spi_miso_outside 46.0

source constraints/olr_core/clocks.sdc

source constraints/olr_core/ports.sdc
source constraints/olr_core/crossings.sdc
source constraints/olr_core/crossings_jtag.sdc
