source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# In shift the reset release from rst_n must reach the SPI slave's rising
# edge registers after the spi_sck edge (removal) and its falling edge ones
# before the next falling edge (recovery). The routed wires moved those paths
# by up to 0.25 ns from the estimates that the earlier shift stages repaired
# on, so hold is repaired once more in shift mode on the extracted wires.
# Pins over the slew limit on the long nets round the SRAM rows get stronger
# drivers, and the falling edge registers' scan enables a branch of their
# own, in the same round.
set ::clock_tree_built 1
load_stage eco $env(SHIFT_SDC) {slow fast}
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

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

# drivers of the pins over their slew limit
proc slow_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$driver ne "" && [regexp {^(.*)/[^/]+$} [get_full_name $driver] -> inst_name]} {
      lappend drivers $inst_name
    }
  }
  close $file
  return [lsort -unique $drivers]
}

routed_loads shift_eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set weak [slow_drivers $report_dir/shift_eco_slew_before.rpt]
puts "shift_eco: [llength $weak] drivers of pins over their slew limit: $weak"

set masters {}
set places {}
set touched_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
remove_fillers

# each weak driver takes the next drive strength of its own cell, or a
# buffer beside it where the cell has no stronger twin
set slew_buffers 0
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach inst_name $weak {
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
    error "shift_eco: no drive strength in $master of $inst_name"
  }
  set stronger NULL
  foreach candidate {2 4 8 16} {
    if {$candidate > $drive && $stronger eq "NULL"} {
      set stronger [[ord::get_db] findMaster ${base}_$candidate]
    }
  }
  if {$stronger ne "NULL"} {
    puts "shift_eco: $inst_name $master to [$stronger getName]"
    $inst swapMaster $stronger
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $shift_eco_buffer -net [[$iterm getNet] getName] \
        -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
        -buffer_name shift_eco_buffer_$slew_buffers -net_name shift_eco_net_$slew_buffers]
      puts "shift_eco: $inst_name $master drives [[$buffer getMaster] getName] [$buffer getName]"
      incr slew_buffers
    }
  }
}

# In shift, scan_en must reach the registers on the falling edge of spi_sck
# half a period after clk's edge, while the delay cells of its tree hold it
# back for the other registers' hold. Their scan enables therefore take a
# buffer of their own on the port buffer's net.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "shift_eco: scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set scan_root [[[lindex $port_loads 0] getInst] findITerm X]
if {$scan_root eq "NULL" || [$scan_root getNet] eq "NULL"} {
  error "shift_eco: the port buffer of scan_en has no output net"
}
set sce_pins {}
set sum_x 0.0
set sum_y 0.0
foreach cell [all_registers -fall_clock [get_clocks spi_sck] -edge_triggered] {
  set inst [$block findInst [get_full_name $cell]]
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} {
    continue
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_before [$old_net getName] 1
  }
  $iterm disconnect
  $iterm connect [$scan_root getNet]
  lappend sce_pins [get_full_name $cell]/SCE
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
if {[llength $sce_pins] == 0} {
  error "shift_eco: no register on the falling edge of spi_sck has a scan enable"
}
set sce_location [list [expr {$sum_x / [llength $sce_pins] / $microns}] [expr {$sum_y / [llength $sce_pins] / $microns}]]
set sce_buffer [insert_buffer -buffer_cell $shift_eco_buffer -load_pins $sce_pins -location $sce_location \
  -buffer_name shift_eco_scan_enable -net_name shift_eco_scan_enable]
puts "shift_eco: scan enables of [llength $sce_pins] registers on the falling edge of spi_sck from [$sce_buffer getName]"

repair_timing -hold -hold_margin $shift_eco_hold_margin -hold_missed_only -skip_cell_moves
detailed_placement
check_placement

# nets of every resized, added or moved cell lose their wires and are routed again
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
dict for {name flag} $touched_before {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts "shift_eco: [dict size $touched] nets to route again"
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
detailed_route -output_drc $report_dir/shift_eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/shift_eco_antennas.rpt

routed_loads shift_eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set weak [slow_drivers $report_dir/shift_eco_slew_after.rpt]
if {[llength $weak]} {
  puts "shift_eco: [llength $weak] drivers of pins still over their slew limit: $weak"
}

save_stage shift_eco
