source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage shift_setup "" {slow fast}
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Guides are routed again on the loaded database: on one layout the guides
# saved by the global route stage left 125,634 violations after the first
# pass, and fresh ones 9,045.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100

# fill cells go in before routing; decap cells would break M1.b
fill_rows
global_connect
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

check_antennas -report_file $report_dir/antennas.rpt

save_stage detail_route
