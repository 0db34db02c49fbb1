create_clock -name clk -period 9.435 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
