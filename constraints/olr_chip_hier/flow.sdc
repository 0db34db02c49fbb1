# implementation constraints of the top: mission clocks with test_mode and
# scan_en free, so that the delay cells on the macro's inputs are sized for
# the shift arcs too
set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0
set port_cycles 3
set spi_miso_max [expr {0.4 * $spi_period}]

source constraints/olr_chip_hier/clocks.sdc
source constraints/olr_chip_hier/ports.sdc
source constraints/olr_chip_hier/crossings.sdc
