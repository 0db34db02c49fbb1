source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $env(SYNTH_NETLIST)
link_design olr_core
read_constraints $env(FLOW_SDC)

# die and core: the core is square within one row, as the chip's, with the
# margin for pins and the grid's edge on every side
set core_rows [expr {round($core_side / $row_height)}]
set core_sites [expr {round($core_side * $core_side / ($core_rows * $row_height) / $site_width)}]
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x [expr {$core_x1 + $core_x0}]
set die_y [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# every signal port has a side
set sided {}
foreach side {east north west south} {
  foreach name [set pins_$side] {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin list for the $side side names $name, which is no port"
    }
    lappend sided $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    error "port [$bterm getName] is on no side"
  }
}
if {[llength [lsort -unique $sided]] != [llength $sided]} {
  error "a port stands on two sides"
}

# macros: the chip's arrangement, which follows the data flow
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($db_units)}]
set core_y0 [expr {[$core yMin] / double($db_units)}]
set core_x1 [expr {[$core xMax] / double($db_units)}]
set core_y1 [expr {[$core yMax] / double($db_units)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_sram {name x y orient} {
  global core_x0 core_y0 site_width row_height
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %s at %.2f %.2f" $name $orient $x $y]
}

set tone_tables [macros_of $big_sram $tone_table_pattern]
set interleaver_banks [macros_of $big_sram $interleaver_pattern]
set fifo_banks [macros_of $fifo_sram]
set rs_buffers [macros_of $rs_sram]
foreach {group count} {tone_tables 2 interleaver_banks 4 fifo_banks 2 rs_buffers 2} {
  if {[llength [set $group]] != $count} {
    error "expected $count macros for $group, found [llength [set $group]]: [set $group]"
  }
}
set all_macros [concat $tone_tables $interleaver_banks $fifo_banks $rs_buffers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getName] ni $all_macros} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

lassign [master_size $big_sram] big_width big_height
set east_column [expr {$core_x1 - $macro_side_margin - $big_width}]
set west_column [expr {$east_column - $macro_column_gap - $big_width}]
set tone_row [expr {$core_y1 - $macro_north_margin - $big_height}]
set middle_row [expr {$tone_row - $tone_channel - $big_height}]
set south_row [expr {$middle_row - $interleaver_channel - $big_height}]
foreach name $tone_tables x [list $west_column $east_column] {
  place_sram $name $x $tone_row R0
}
foreach name $interleaver_banks x [list $west_column $east_column $west_column $east_column] \
  y [list $middle_row $middle_row $south_row $south_row] orient {R0 R0 MX MX} {
  place_sram $name $x $y $orient
}

lassign [master_size $fifo_sram] fifo_width fifo_height
lassign [master_size $rs_sram] rs_width rs_height
set column_x [expr {$core_x0 + $macro_side_margin}]
set fifo_top [expr {$core_y1 - $macro_north_margin - $fifo_height}]
set fifo_bottom [expr {$fifo_top - $fifo_channel - $fifo_height}]
set rs_top [expr {$fifo_bottom - $west_pair_gap - $rs_height}]
set rs_bottom [expr {$rs_top - $rs_channel - $rs_height}]
place_sram [lindex $fifo_banks 0] $column_x $fifo_top R0
place_sram [lindex $fifo_banks 1] $column_x $fifo_bottom MX
place_sram [lindex $rs_buffers 0] $column_x $rs_top R0
place_sram [lindex $rs_buffers 1] $column_x $rs_bottom MX

check_macros

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $db_units)}]
foreach name $all_macros {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# A strip of rows between two halos, narrower than the stripe pitch, can
# miss one net's stripe, and its rails would float: remove it.
set narrowest [expr {round($row_strip_min_width * $db_units)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $narrowest} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows narrower than $row_strip_min_width um removed: $removed"

global_connect
check_supply_pins

save_stage floorplan
