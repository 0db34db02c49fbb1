source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $env(SYNTH_NETLIST)
link_design olr_chip
read_constraints $env(FLOW_SDC)

# Die and core: the rows come nearest the side, and the width takes the area
# of the square, so that the area does not jump by a whole row (0.1 points of
# utilization); the core stays square within one row.
set core_rows [expr {round($core_side / $row_height)}]
set core_sites [expr {round($core_side * $core_side / ($core_rows * $row_height) / $site_width)}]
set core_offset [expr {$ring_gap + $pad_height + $pad_outer_margin}]
set core_x0 [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_offset / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x [expr {$core_x1 + $core_x0}]
set die_y [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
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
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring; the platform's pad views name no corner site, so one is made
set corner_site_found 0
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite sg13g2_cornerSite] ne "NULL"} {
    set corner_site_found 1
  }
}
if {!$corner_site_found} {
  make_fake_io_site -name sg13g2_cornerSite -width $pad_height -height $pad_height
}
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_outer_margin

set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}

# a signal pad is the one whose pad pin carries the port
proc port_pad {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "pad list names $port_name, which is no port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port_name reaches no pad"
}

set placed_pads {}
foreach {row side} {IO_EAST east IO_NORTH north IO_WEST west IO_SOUTH south} {
  set names {}
  foreach entry [set pads_$side] {
    set inst [$block findInst $entry]
    if {$inst ne "NULL"} {
      if {[[$inst getMaster] getName] ni $supply_masters} {
        error "pad list for the $side side names $entry, which is no supply pad"
      }
      lappend names $entry
    } else {
      lappend names [port_pad $entry]
    }
  }
  place_pads -row $row $names
  lappend placed_pads {*}$names
}
foreach name $pads {
  if {$name ni $placed_pads} {
    error "pad $name is in no pad list"
  }
}
if {[llength [lsort -unique $placed_pads]] != [llength $placed_pads]} {
  error "a pad stands twice in the pad lists"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads beyond each pad's outer edge; they take the pad's net and carry the port pins
set bond_pad_offset [list $bond_pad_inset [expr {-$bond_pad_size}]]
place_bondpad -bond $bond_pad -offset $bond_pad_offset {*}$pads
remove_io_rows

set bond_master [[ord::get_db] findMaster $bond_pad]
set bond_pads 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bond_master} {
    if {[[$inst findITerm pad] getNet] eq "NULL"} {
      error "bond pad [$inst getName] is on no net"
    }
    incr bond_pads
  }
}
if {$bond_pads != [llength $pads]} {
  error "$bond_pads bond pads for [llength $pads] pads"
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin on a bond pad"
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# macros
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

# lower left corner snapped down to the site and row grid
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

# east three quarters: tone tables on top facing south, interleaver rows facing each other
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

# west column: fifo pair and rs pair, pin edge to pin edge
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

# halos: no rows and a hard blockage around each macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $db_units)}]
foreach name $all_macros {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

global_connect
check_supply_pins

save_stage floorplan
