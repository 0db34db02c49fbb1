# the port budget taken again from the sign-off's procedure
# expect func slow: tests/cases/macro_sdc/mean_arrival.sdc:9 calls the sign-off's port budget procedures: set clk_outside [at_mean_arrival clk]
# expect func slow: not timed: the constraints are not self-contained
set_units -time ns -capacitance pF
create_clock -name clk -period 9.435 [get_ports {clk}]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.2 [all_outputs]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 5.661 [get_ports {host_valid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {host_valid}]
