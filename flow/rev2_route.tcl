source [file join [file dirname [info script]] settings.tcl]

# The changed nets are routed in a scratch database read from the DEF, in
# which every other routed net is made special with its own shapes as special
# wiring. The router then neither moves a neighbour nor a clock trunk, and
# the new wiring is spliced into the changed DEF afterwards.
set flow_build $env(FLOW_BUILD)
set_thread_count $thread_count
set report_dir $flow_build/reports
file mkdir $report_dir

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $flow_build/rev2_connect.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set handle [open $flow_build/rev2_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  dict set changed $name 1
}
close $handle

# held nets: each wire and via shape becomes a special box of the same net
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_net $net
  lappend held $net
}
puts "held nets: [llength $held]; nets to route: [dict size $changed]"

# Metal1 to Metal5 only, so that the top metal masks stay as they are
set_routing_layers -signal Metal1-Metal5
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A held wire can cover a spare's pin that its tie net reached from below.
# Such a spare is written to the blocked list, and the connect stage takes
# the next one of its kind.
global_route -verbose
set drc $report_dir/rev2_route_drc.rpt
detailed_route -output_drc $drc -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

set handle [open $drc]
set report [read $handle]
close $handle
set blocked {}
set faults 0
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
  {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
  incr faults
  set spare ""
  foreach {net_match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {![dict exists $changed $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[string match ${spare_prefix}* [$inst getName]] &&
          [$box xMin] <= $x2 * $dbu && [$box xMax] >= $x1 * $dbu &&
          [$box yMin] <= $y2 * $dbu && [$box yMax] >= $y1 * $dbu} {
        set spare [$inst getName]
      }
    }
  }
  if {$spare eq ""} {
    error "a routing violation at ($x1, $y1) lies at no used spare: $sources"
  }
  puts "spare $spare is blocked at ($x1, $y1): $sources"
  lappend blocked $spare
}
if {[llength $blocked] > 0} {
  set handle [open $flow_build/rev2_blocked_spares.txt a]
  puts $handle [join [lsort -unique $blocked] "\n"]
  close $handle
  error "[llength [lsort -unique $blocked]] used spares are blocked by held wiring; connect again"
}
check_antennas -report_file $report_dir/rev2_antennas.rpt

# the held nets go back to plain nets without wiring; only the routed ones
# are taken from this database
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
set handle [open $flow_build/rev2_routed_nets.txt w]
puts $handle [join [dict keys $changed] "\n"]
close $handle
puts "routed nets: [dict size $changed]"
write_def $flow_build/rev2_scratch.def
