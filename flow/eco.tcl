source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage detail_route $env(FUNC_SDC) {slow fast}
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The sign-off times the slow corner with the maximum RC, whose wire
# capacitance lies about 11% over the nominal rules that the flow extracts
# with, so the routed loads are checked with the capacitance scaled up.
proc routed_loads {name} {
  global block rcx_rules eco_cap_scale eco_fast_cap_scale flow_build
  extract_parasitics -ext_model_file $rcx_rules
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets [sta::find_net [$net getName]]
    }
  }
  write_spef -nets $signal_nets $flow_build/$name.spef
  foreach {corner factor} [list slow $eco_cap_scale fast $eco_fast_cap_scale] {
    exec python3 scripts/scale_spef.py --input $flow_build/$name.spef \
      --output $flow_build/${name}_${corner}.spef --factor $factor
    read_spef -corner $corner $flow_build/${name}_${corner}.spef
  }
}

# driver pins over their capacitance or slew limit, pads aside: their board
# load is held to the pad's own tables
proc overloaded_pins {report} {
  report_check_types -max_capacitance -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
      set found [get_pins -quiet $pin]
      if {[llength $found] && [get_property $found direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  close $file
  return [lsort -unique $pins]
}

# each overloaded driver takes the next drive strength of its own cell
proc upsize_overloaded {pins} {
  global block eco_macro_buffer macro_buffers
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]

    # a macro output or a cell with no stronger twin: a buffer at its pin takes the wire
    set stronger NULL
    if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
      foreach candidate {2 4 8 16} {
        if {$candidate > $drive && $stronger eq "NULL"} {
          set stronger [[ord::get_db] findMaster ${base}_$candidate]
        }
      }
    }
    if {[[$inst getMaster] getType] eq "BLOCK" || $stronger eq "NULL"} {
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

    puts "eco: $inst_name $master to [$stronger getName]"
    $inst swapMaster $stronger
  }
}

# cells as they stand, to find those that a repair changes
proc cell_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# nets of every resized, moved or added cell lose their wires and are routed again
proc reroute_changed {before} {
  global block fill_pattern report_dir
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $fill_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
}

routed_loads eco_before
set overloaded [overloaded_pins $report_dir/eco_capacitance_before.rpt]
puts "eco: [llength $overloaded] pins over their capacitance or slew limit: $overloaded"

set before [cell_snapshot]
global_route -start_incremental
remove_fillers
set macro_buffers 0
upsize_overloaded $overloaded

# The global routes' estimate misses some routed paths by over a nanosecond
# (the RS encoder's remainder update read 9.45 ns there and 10.74 ns routed),
# so setup is repaired once more on the extracted wires, by sizing alone:
# buffering there took a tenth of a point of utilization, which the band of
# 52.5% to 53.5% cannot spare. Hold repair then mends only the ends that
# sizing took under the margin.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_size_down -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
detailed_placement
check_placement
reroute_changed $before

# a net that the new routes lengthened past its driver's limit is mended the
# same way, twice at most
routed_loads eco_after
set overloaded [overloaded_pins $report_dir/eco_capacitance_after.rpt]
for {set round 2} {[llength $overloaded] && $round <= 3} {incr round} {
  puts "eco: round $round, [llength $overloaded] pins over their capacitance or slew limit: $overloaded"
  set before [cell_snapshot]
  global_route -start_incremental
  remove_fillers
  upsize_overloaded $overloaded
  detailed_placement
  check_placement
  reroute_changed $before
  routed_loads eco_after
  set overloaded [overloaded_pins $report_dir/eco_capacitance_after.rpt]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[llength $overloaded]} {
  error "eco: [llength $overloaded] pins still over their capacitance or slew limit: $overloaded"
}

save_stage eco
