# tap to core and back: the toggles and the status pass a sync_2ff, so one
# clk period bounds them and they keep no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
