# Only the bounds between spi_sck and clk that end at an arc of the macro's
# view are kept. No pin of the view has arcs of both clk and jtag_tck, and
# the spi_sck inputs other than spi_cs_n have no clk arc.

# spi_cs_n also feeds the synchronizer of the spi reset hold in the clk
# domain: its own 40% outside the chip plus one clk period to that first stage
set_max_delay -ignore_clock_latency [expr {0.4 * $spi_period + $clk_period}] -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# host_data reaches spi_sck registers only as scan input at the chain heads,
# which shift with both clocks on one edge: the port's 14 ns plus one clk period
set_max_delay -ignore_clock_latency [expr {14.0 + $clk_period}] -from [get_ports {host_data[*]}] -to [get_clocks spi_sck]

# rst_n resets spi_sck registers through the test-mode bypass, an arc that
# the view keeps in every mode. The reset is released only while spi_cs_n is
# high, when spi_sck does not run, so one clk period bounds it and it keeps
# no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
