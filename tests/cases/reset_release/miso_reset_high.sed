# miso_q resets to 1, so a falling edge inside the window changes it to 0
# expect Assert failed in spi_slave: u_release_check.transmit_reset_value
s/miso_q    <= 1'b0;/miso_q    <= 1'b1;/
