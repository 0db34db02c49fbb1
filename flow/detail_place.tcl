source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# slew, load and fanout repair
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
check_macros
lock_spares

global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

save_stage detail_place
