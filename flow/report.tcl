source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage detail_place $env(FUNC_SDC)
set report_dir $flow_build/reports
file mkdir $report_dir

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# slow corner, func mode, ideal clocks before the tree
report_worst_slack -max -digits 3 > $report_dir/worst_slack.rpt
report_tns -digits 3 > $report_dir/tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# constraints: no endpoint left untimed
check_setup -verbose > $report_dir/check_setup.rpt
set handle [open $report_dir/check_setup.rpt]
set setup_text [string trim [read $handle]]
close $handle

# utilization of cells and macros over the core
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { set cell_area [expr {$cell_area + $area}] }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set lines [list \
  [format "worst slack %.3f ns" [sta::worst_slack -max]] \
  [format "total negative slack %.3f ns" [sta::total_negative_slack -max]] \
  [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area $utilization]]
set summary [open $report_dir/summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

if {$setup_text ne ""} {
  puts $setup_text
  error "check_setup finds gaps in the constraints"
}
