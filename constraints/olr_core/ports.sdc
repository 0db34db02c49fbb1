# host drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.2 [all_outputs]

# dsp and host ports, single cycle: the host's logic and wiring take 60%
set clk_outside [at_mean_arrival clk]
set dsp_host_inputs [get_ports {dsp_strobe dsp_sync host_data[*] host_valid}]
set dsp_host_outputs [get_ports {dsp_data[*] dsp_valid dsp_slot host_ready host_slot}]
set_input_delay {*}$clk_outside -max [expr {0.6 * $clk_period}] $dsp_host_inputs
set_input_delay {*}$clk_outside -min 0.0 $dsp_host_inputs
set_output_delay {*}$clk_outside -max [expr {0.6 * $clk_period}] $dsp_host_outputs
set_output_delay {*}$clk_outside -min 0.0 $dsp_host_outputs

# spi, mode 0: miso launched on the falling edge for the next rising one, of
# whose half period the board and the host's pads take 46 ns
set spi_outside [at_mean_arrival spi_sck]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -max [expr {0.5 * $spi_period}] $spi_inputs
set_input_delay {*}$spi_outside -min 0.0 $spi_inputs
if {![info exists spi_miso_max]} {
    set spi_miso_max 46.0
}
set_output_delay {*}$spi_outside -max $spi_miso_max [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# jtag: tdo launched on the falling edge
set jtag_outside [at_mean_arrival jtag_tck]
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$jtag_outside -max [expr {0.5 * $jtag_period}] $jtag_inputs
set_input_delay {*}$jtag_outside -min 0.0 $jtag_inputs
set_output_delay {*}$jtag_outside -clock_fall -max [expr {0.5 * $jtag_period}] [get_ports jtag_tdo]
set_output_delay {*}$jtag_outside -clock_fall -min 0.0 [get_ports jtag_tdo]

# reset and test pins
set static_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $static_inputs
set_input_delay {*}$clk_outside -min 0.0 $static_inputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
