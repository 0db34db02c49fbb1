source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
load_stage place
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose

# antennas: diodes with a margin below the ratios
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

# fill cells go in before routing; decap cells would break M1.b
fill_rows
global_connect
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antennas.rpt

save_stage route
