# a spare flop of jtag_tck taken off its clock net, and one of spi_sck off the
# cluster's tie-high on its reset
# expect _jtag_tck_flop0 CLK must be on the jtag_tck tree but
# expect _spi_sck_flop1 RESET_B must be on a sg13g2_tiehi of cluster
s/ ( \(spare_[0-9]*_jtag_tck_flop0\) CLK )//
s/ ( \(spare_[0-9]*_spi_sck_flop1\) RESET_B )//
