# Port delays count from the clock at the chip's pins, as the board sees it.
# The macro is one cell here, so every path from a port ends at one of its
# pins and every path to a port starts at one.

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# clk: dsp and host ports
set dsp_host_inputs [get_ports {dsp_strobe dsp_sync host_data[*] host_valid}]
set dsp_host_data_outputs [get_ports {dsp_data[*] dsp_valid host_ready}]
set slot_outputs [get_ports {dsp_slot host_slot}]
set_input_delay -clock clk -max 14.0 $dsp_host_inputs
set_input_delay -clock clk -min 2.0 $dsp_host_inputs
set_output_delay -clock clk -max 16.305 $dsp_host_data_outputs
set_output_delay -clock clk -min 0.0 $dsp_host_data_outputs

# the slot outputs must toggle between 1.5 ns and 9.0 ns after the clk pad
# edge, so that every chip shows the slot phase in the same clock cycle
set_output_delay -clock clk -max [expr {$port_cycles * $clk_period - 9.0}] $slot_outputs
set_output_delay -clock clk -min -1.5 $slot_outputs

if {$port_cycles > 1} {
    # The port registers inside the macro load only in the last cycle of a
    # slot, so data has three cycles. In func, mbist and jtag the bench's
    # slot assertions prove that outputs change only at slot boundaries and
    # that inputs are sampled only at slot ends. In capture the slot timer
    # holds what was shifted in, and the multicycles rest on the test
    # procedure of the specification's Test mode section: the tester holds
    # every input from the last shift edge to the first one after the capture
    # pulses, and reads outputs only at the end of shift cycles.
    set_multicycle_path -setup $port_cycles -from $dsp_host_inputs
    set_multicycle_path -hold [expr {$port_cycles - 1}] -from $dsp_host_inputs
    set_multicycle_path -setup $port_cycles -to [concat $dsp_host_data_outputs $slot_outputs]
    set_multicycle_path -hold [expr {$port_cycles - 1}] -to [concat $dsp_host_data_outputs $slot_outputs]
}

# clk: reset and test pins
set static_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] $static_inputs
set_input_delay -clock clk -min 0.0 $static_inputs

# spi_sck: mode 0, mosi and cs_n against the rising edge; miso is launched on
# the falling edge and sampled on the next rising one
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max [expr {0.4 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max $spi_miso_max [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# jtag_tck: tms, tdi and trst_n against the rising edge; tdo is launched on
# the falling edge and sampled on the next rising edge, as spi_miso is
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -max [expr {0.4 * $jtag_period}] $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max [expr {0.4 * $jtag_period}] [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]
