# tap to core and back: toggles and status pass sync_2ff, so one period bounds them
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# jtag_trst_n clears the tap reset register, which the clk domain synchronizes:
# its own 40% outside the chip plus one clk period to that first stage
set_max_delay -ignore_clock_latency [expr {0.4 * $jtag_period + $clk_period}] -from [get_ports jtag_trst_n] -to [get_clocks clk]
