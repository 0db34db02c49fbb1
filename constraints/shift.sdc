# scan shift from the tester
set clk_period 40.0
set spi_period 40.0
set jtag_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
# the tester drives spi_sck on the edges of clk, and lockup latches join the
# two domains, so they are timed together
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode holds test_mode; scan_en stays free and is timed as a tester
# input, so that the shift paths get hold repair
set_case_analysis 1 [get_ports test_mode]

# the dsp and host ports are the chain heads and tails here and move every
# shift cycle, and spi_miso is masked by the tester (Test mode section of the
# specification)
set port_cycles 1
set spi_miso_max 0.0

source constraints/interfaces.sdc
source constraints/crossings_jtag.sdc
