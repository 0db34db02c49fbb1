# every path between spi_sck and clk passes a sync_2ff or a register that a
# synchronized toggle qualifies, so it keeps a bound of one clk period and no
# hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# spi_cs_n also feeds the first stage of the spi reset hold synchronizer in
# the clk domain, within its own input delay plus one clk period
set_max_delay -ignore_clock_latency [expr {$spi_input_max + $clk_period}] -from [get_ports spi_cs_n] -to [get_clocks clk]

# host_data reaches spi_sck registers only as scan input at the chain heads,
# within its own input delay plus one clk period
set_max_delay -ignore_clock_latency [expr {$port_input_max + $clk_period}] -from [get_ports {host_data[*]}] -to [get_clocks spi_sck]
