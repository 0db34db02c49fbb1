# ports, loads, derates and exceptions shared by every mode; the mode file sets
# the clocks, their uncertainty and the case analysis before sourcing this file

set dsp_host_inputs [get_ports {dsp_strobe dsp_sync host_data[*] host_valid}]
set dsp_host_data_outputs [get_ports {dsp_data[*] dsp_valid host_ready}]
set slot_outputs [get_ports {dsp_slot host_slot}]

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
set_output_delay -clock clk -max [expr {3 * $clk_period - 9.0}] $slot_outputs
set_output_delay -clock clk -min -1.5 $slot_outputs

# port registers load only in the last cycle of a slot, so data has three cycles;
# the bench's slot assertions prove that outputs change only at slot boundaries
# and that inputs are sampled only at slot ends
set_multicycle_path -setup 3 -from $dsp_host_inputs
set_multicycle_path -hold 2 -from $dsp_host_inputs
set_multicycle_path -setup 3 -to [concat $dsp_host_data_outputs $slot_outputs]
set_multicycle_path -hold 2 -to [concat $dsp_host_data_outputs $slot_outputs]

# spi, mode 0: mosi and cs_n against the rising edge, miso launched on the
# falling edge and sampled on the next rising edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max [expr {0.4 * $spi_period}] $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max [expr {0.4 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# jtag: tms, tdi and trst_n against the rising edge; tdo is launched on the
# falling edge and held to the next falling edge here, the tester's rising-edge
# sampling is held by its own 12 ns check
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -max [expr {0.4 * $jtag_period}] $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -clock_fall -max [expr {0.4 * $jtag_period}] [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# reset and test pins
set static_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay -clock clk -max [expr {0.4 * $clk_period}] $static_inputs
set_input_delay -clock clk -min 0.0 $static_inputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
