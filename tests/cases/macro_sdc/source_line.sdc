# the clocks read from the project's file instead of written out
# expect func slow: tests/cases/macro_sdc/source_line.sdc:5 reads another file: source constraints/olr_core/clocks.sdc
# expect func slow: not timed: the constraints are not self-contained
set_units -time ns -capacitance pF
source constraints/olr_core/clocks.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.2 [all_outputs]
set_input_delay -clock [get_clocks {clk}] -max 5.661 [get_ports {host_valid}]
set_input_delay -clock [get_clocks {clk}] -min 0.0 [get_ports {host_valid}]
