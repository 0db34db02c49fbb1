create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro's merged view holds its late clock-to-output delays, which its
# early ones undercut by up to 3%, so the macro takes 10% early to keep the
# top's output hold from reading better than flat.
set_timing_derate -early -cell_delay 0.90 [get_cells u_core]
