# crossings between the asynchronous clocks: every path passes a sync_2ff or a
# register that a synchronized toggle qualifies, so it keeps a one-period bound
# and no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# spi_cs_n also feeds the synchronizer of the spi reset hold in the clk domain:
# its own 40% outside the chip plus one clk period to that first stage
set_max_delay -ignore_clock_latency [expr {0.4 * $spi_period + $clk_period}] -from [get_ports spi_cs_n] -to [get_clocks clk]

# host_data reaches spi_sck registers only as scan input at the chain heads,
# which shift with both clocks on one edge; bound it by the port's 14 ns plus
# one clk period
set_max_delay -ignore_clock_latency [expr {14.0 + $clk_period}] -from [get_ports {host_data[*]}] -to [get_clocks spi_sck]
