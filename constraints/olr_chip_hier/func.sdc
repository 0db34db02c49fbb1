# mission mode
set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0
set port_cycles 3
set spi_miso_max [expr {0.4 * $spi_period}]

source constraints/olr_chip_hier/clocks.sdc

# func mode holds the test pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/olr_chip_hier/ports.sdc
source constraints/olr_chip_hier/crossings.sdc
