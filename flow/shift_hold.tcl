source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# the flow constraints keep clk and spi_sck apart, but in shift they share
# their edges, so the crossings get hold repair in shift mode here
set ::clock_tree_built 1
load_stage cts $env(SHIFT_SDC) {slow fast}

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
check_supply_pins

save_stage shift_hold
