# tx_hold resets to 8'h80, so the first falling edge after the release loads 1 into miso_q
# expect Assert failed in spi_slave: u_release_check.transmit_reset_value
s/tx_hold <= 8'd0;/tx_hold <= 8'h80;/
