source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# The repairs at global route size cells for the functional constraints, which
# leave the half-period paths from scan_en to the spi_sck falling-edge
# registers of shift mode untimed, and one run slowed the scan_en tree there
# to -0.196 ns. Shift setup is repaired again here with the shift constraints.
set ::clock_tree_built 1
load_stage global_route $env(SHIFT_SDC) {slow fast}

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement
report_worst_slack -max -digits 3

# shift has four times the functional period, so a repair free to size cells
# down would hand the functional slack away
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_size_down -skip_buffer_removal -skip_gate_cloning
detailed_placement
check_placement

global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage shift_setup
