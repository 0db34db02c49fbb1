source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage shift_hold "" {slow fast}
set report_dir $flow_build/reports
file mkdir $report_dir

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# capacity per layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The pad edge leaves a single TopMetal2 track to the clock pads' core pins,
# too narrow for the tree's double width and spacing, so the nets from the
# clock pads to their root buffers take the default rule.
set block [ord::get_db_block]
foreach clock_port $clock_ports {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set root_net [[$inst findITerm p2c] getNet]
      if {[$root_net getNonDefaultRule] ne "NULL"} {
        puts "default rule on [$root_net getName] from $clock_port"
        $root_net setNonDefaultRule NULL
      }
    }
  }
}

global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose

# repair on the global routes' parasitics, then route again
estimate_parasitics -global_routing
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose

# antennas: diodes with a margin below the ratios
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage global_route
