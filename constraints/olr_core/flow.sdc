# implementation constraints of the hard macro: mission clocks with test_mode
# and scan_en free, so that the shift paths get hold repair too
source /opt/signoff/sdc.tcl

set clk_period 9.435
set spi_period 100.0
set jtag_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/olr_core/ports.sdc
source constraints/olr_core/crossings.sdc
source constraints/olr_core/crossings_jtag.sdc
