source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage global_route "" {slow fast}
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# fill cells go in before routing; decap cells would break M1.b
filler_placement $fill_cells

# fill cells far from any logic are taken out again, so that Activ and
# GatPoly fill can cover the wide empty parts of the core
set block [ord::get_db_block]
set bin [expr {round($fill_cell_reach * [$block getDbUnitsPerMicron])}]
set occupied {}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {[string match $fill_pattern [$master getName]]} {
    lappend fillers $inst
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict set occupied $x,$y 1
    }
  }
}
set removed 0
foreach inst $fillers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $occupied [expr {$x + $dx}],[expr {$y + $dy}]]} {
        set near 1
      }
    }
  }
  if {!$near} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fill cells: [expr {[llength $fillers] - $removed}] kept, $removed far from logic removed"

global_connect
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

check_antennas -report_file $report_dir/antennas.rpt

save_stage detail_route
