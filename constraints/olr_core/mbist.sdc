# memory self-test at speed
set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0
# of the half period after the falling edge, the board keeps 40 ns and the
# host's pads into 10 pF and its wiring 6 ns
set spi_miso_outside 46.0

source constraints/olr_core/clocks.sdc

# mbist mode holds the test pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# macro bist select, held at the macros' pins
set_case_analysis 1 [get_pins {*.u_macro/A_BIST_EN}]

source constraints/olr_core/ports.sdc
source constraints/olr_core/crossings.sdc
source constraints/olr_core/crossings_jtag.sdc
