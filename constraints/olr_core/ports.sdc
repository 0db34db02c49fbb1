# port delays count from the mean clock arrival at the macro's registers. Once
# the tree is built, at_mean_arrival adds a reference register to -clock, so
# the clocks, case analysis and loads are set before it is called.
source /opt/signoff/sdc.tcl

# host drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.2 [all_outputs]

# clk: dsp and host ports
# the host's logic beside the macro may launch and capture in any cycle, so
# these ports are single-cycle with no multicycle path, and the host keeps 60%
# of the period
set clk_outside [at_mean_arrival clk]
set port_input_max [expr {0.6 * $clk_period}]
set port_inputs [get_ports {dsp_strobe dsp_sync host_data[*] host_valid}]
set port_outputs [get_ports {dsp_data[*] dsp_valid dsp_slot host_ready host_slot}]
set_input_delay {*}$clk_outside -max $port_input_max $port_inputs
set_input_delay {*}$clk_outside -min 0.0 $port_inputs
set_output_delay {*}$clk_outside -max [expr {0.6 * $clk_period}] $port_outputs
set_output_delay {*}$clk_outside -min 0.0 $port_outputs

# clk: reset and test pins
set static_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $static_inputs
set_input_delay {*}$clk_outside -min 0.0 $static_inputs

# spi_sck: mode 0 slave
set spi_outside [at_mean_arrival spi_sck]
set spi_input_max [expr {0.5 * $spi_period}]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -max $spi_input_max $spi_inputs
set_input_delay {*}$spi_outside -min 0.0 $spi_inputs

# spi_miso changes on the falling edge and is sampled on the next rising one.
# Its delay is taken against the rising edge, so the macro keeps what the mode
# file leaves of the half period.
set_output_delay {*}$spi_outside -max $spi_miso_outside [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# spi_cs_n high resets the transmit registers, which load on the falling edge.
# Until the first rising edge after it falls, bit_count and tx_hold keep their
# reset values, so those registers' D inputs equal their reset values (0) at
# every falling edge before it, and a release close to a falling edge cannot
# change them. The first falling edge that can load another value comes after
# the next rising edge, so the release is timed against that one. The formal
# proof make proof_reset_release holds this of the RTL.
set spi_transmit [get_cells {u_spi_slave.miso_q* u_spi_slave.shift_out*}]
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to $spi_transmit
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to $spi_transmit

# jtag_tck: tap
set jtag_outside [at_mean_arrival jtag_tck]
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$jtag_outside -max [expr {0.5 * $jtag_period}] $jtag_inputs
set_input_delay {*}$jtag_outside -min 0.0 $jtag_inputs

# jtag_tdo changes on the falling edge and is sampled on the next rising one.
# Its delay is taken against the rising edge, and the outside keeps half the
# period, the board's 40% and the host's pads and wiring a tenth, as the limits
# give it, so the macro's share of the half period is nothing.
set_output_delay {*}$jtag_outside -max [expr {0.5 * $jtag_period}] [get_ports jtag_tdo]
set_output_delay {*}$jtag_outside -min 0.0 [get_ports jtag_tdo]

# jtag_trst_n low holds the TAP in test-logic-reset, where tdo_q loads 0 on
# the falling edge, its reset value; the state can leave test-logic-reset
# only at a rising edge after the release. A release close to a falling edge
# therefore cannot change tdo_q, and it is timed against the next one, as
# make proof_reset_release proves of the RTL.
set tdo_register [get_cells {u_jtag_tap.tdo_q*}]
set_multicycle_path -setup 2 -from [get_ports jtag_trst_n] -to $tdo_register
set_multicycle_path -hold 1 -from [get_ports jtag_trst_n] -to $tdo_register
