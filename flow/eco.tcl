source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage detail_route $env(FUNC_SDC) {slow fast}
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The sign-off times the slow corner with the maximum RC, whose wire
# capacitance lies about 11% over the nominal rules that the flow extracts
# with, so the routed loads are checked with the capacitance scaled up.
proc routed_loads {name} {
  global block rcx_rules eco_cap_scale flow_build
  extract_parasitics -ext_model_file $rcx_rules
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets [sta::find_net [$net getName]]
    }
  }
  write_spef -nets $signal_nets $flow_build/$name.spef
  exec python3 scripts/scale_spef.py --input $flow_build/$name.spef --output $flow_build/${name}_scaled.spef \
    --factor $eco_cap_scale
  read_spef $flow_build/${name}_scaled.spef
}

# cell pins over their capacitance limit, pads aside: their board load is
# held to the pad's own tables
proc overloaded_pins {report} {
  report_check_types -max_capacitance -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

routed_loads eco_before
set overloaded [overloaded_pins $report_dir/eco_capacitance_before.rpt]
puts "eco: [llength $overloaded] pins over their capacitance limit: $overloaded"

# each overloaded driver takes the next drive strength of its own cell
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
remove_fillers
set macro_buffers 0
foreach pin $overloaded {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]

  # a macro output has no stronger twin: a buffer at its pin takes the wire
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set buffer [insert_buffer -buffer_cell $eco_macro_buffer -net [[$iterm getNet] getName] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
      -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers]
    puts "eco: $pin drives [[$buffer getMaster] getName] [$buffer getName]"
    incr macro_buffers
    continue
  }

  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
    error "eco: no drive strength in $master of $inst_name"
  }
  set stronger NULL
  foreach candidate {2 4 8 16} {
    if {$candidate > $drive && $stronger eq "NULL"} {
      set stronger [[ord::get_db] findMaster ${base}_$candidate]
    }
  }
  if {$stronger eq "NULL"} {
    error "eco: no stronger cell than $master for $inst_name"
  }
  puts "eco: $inst_name $master to [$stronger getName]"
  $inst swapMaster $stronger
}
detailed_placement
check_placement

# nets of every resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

fill_rows
global_connect
check_placement
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

routed_loads eco_after
set overloaded [overloaded_pins $report_dir/eco_capacitance_after.rpt]
if {[llength $overloaded]} {
  error "eco: [llength $overloaded] pins still over their capacitance limit: $overloaded"
}

save_stage eco
