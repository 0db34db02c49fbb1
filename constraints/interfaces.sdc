# ports, loads, derates and exceptions shared by every mode; the mode file sets
# the clocks, their uncertainty and the case analysis before sourcing this file

set dsp_host_inputs [get_ports {dsp_strobe dsp_sync host_data[*] host_valid}]
set dsp_host_data_outputs [get_ports {dsp_data[*] dsp_valid host_ready}]
set slot_outputs [get_ports {dsp_slot host_slot}]
# clk cycles that a dsp or host port transfer has; the shift mode sets 1
if {![info exists port_cycles]} {
    set port_cycles 3
}

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# dsp and host ports, one transfer every third clk cycle
set_input_delay -clock clk -max 14.0 $dsp_host_inputs
set_input_delay -clock clk -min 2.0 $dsp_host_inputs
set_output_delay -clock clk -max 16.305 $dsp_host_data_outputs
set_output_delay -clock clk -min 0.0 $dsp_host_data_outputs

# the slot outputs must toggle between 1.5 ns and 9.0 ns after the clk pad edge,
# so that every chip shows the slot phase in the same clock cycle
set_output_delay -clock clk -max [expr {$port_cycles * $clk_period - 9.0}] $slot_outputs
set_output_delay -clock clk -min -1.5 $slot_outputs

if {$port_cycles > 1} {
    # port registers load only in the last cycle of a slot, so data has three
    # cycles. In func, mbist and jtag the bench's slot assertions prove that
    # outputs change only at slot boundaries and that inputs are sampled only at
    # slot ends. In capture the slot timer holds whatever was shifted in, so that
    # proof does not apply there; the multicycles rest on the test procedure of
    # the specification's Test mode section instead: the tester holds every input
    # from the last shift edge until the first shift edge after the capture
    # pulses, and reads the outputs only at the end of shift cycles, 40 ns or more
    # after the last capture pulse. In shift these ports are the chain heads and
    # tails and change every cycle, so the mode file sets port_cycles to 1 and
    # they are timed single-cycle.
    set_multicycle_path -setup $port_cycles -from $dsp_host_inputs
    set_multicycle_path -hold [expr {$port_cycles - 1}] -from $dsp_host_inputs
    set_multicycle_path -setup $port_cycles -to [concat $dsp_host_data_outputs $slot_outputs]
    set_multicycle_path -hold [expr {$port_cycles - 1}] -to [concat $dsp_host_data_outputs $slot_outputs]
}

# spi, mode 0: mosi and cs_n against the rising edge, miso launched on the
# falling edge and sampled on the next rising edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max [expr {0.4 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
# in shift spi_sck is the tester's scan clock and spi_miso, no scan output,
# is masked: the mode file sets spi_miso_max to 0, so that it settles within
# the shift cycle in which it changes
if {![info exists spi_miso_max]} {
    set spi_miso_max [expr {0.4 * $spi_period}]
}
set_output_delay -clock spi_sck -max $spi_miso_max [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# jtag: tms, tdi and trst_n against the rising edge; tdo is launched on the
# falling edge and sampled on the next rising edge, as spi_miso is
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -max [expr {0.4 * $jtag_period}] $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max [expr {0.4 * $jtag_period}] [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# reset and test pins
set static_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] $static_inputs
set_input_delay -clock clk -min 0.0 $static_inputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
