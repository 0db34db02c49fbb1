# crossings between the asynchronous clocks: every path passes a sync_2ff or a
# register that a synchronized toggle qualifies, so it keeps a one-period bound
# and no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
