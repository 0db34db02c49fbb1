source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $env(SYNTH_NETLIST)
link_design olr_chip
read_constraints $env(FLOW_SDC)

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set macro [$block findInst $macro_instance]
if {$macro eq "NULL" || [[$macro getMaster] getName] ne $macro_master} {
  error "no instance $macro_instance of $macro_master"
}
set macro_width [expr {[[$macro getMaster] getWidth] / double($db_units)}]
set macro_height [expr {[[$macro getMaster] getHeight] / double($db_units)}]

# Die and core: the core is the macro's height and the clearance rows above
# and below it, squared to the nearest site; the macro then stands in its
# middle, snapped to the site and row grid.
set core_rows [expr {round(ceil($macro_height / $row_height)) + 2 * $clearance_rows}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round(ceil(max($core_height, $macro_width) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_offset [expr {$ring_gap + $pad_height + $pad_outer_margin}]
set core_x0 [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_offset / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_side [expr {max($core_x1 + $core_x0, $core_y1 + $core_y0)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_side $die_side $core_width $core_height]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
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

# the macro, centred on the core
set macro_x [expr {$core_x0 + round(($core_width - $macro_width) / 2 / $site_width) * $site_width}]
set macro_y [expr {$core_y0 + round(($core_height - $macro_height) / 2 / $row_height) * $row_height}]
$macro setOrient R0
$macro setLocation [expr {round($macro_x * $db_units)}] [expr {round($macro_y * $db_units)}]
$macro setPlacementStatus FIRM
puts [format "macro %s R0 at %.2f %.2f, clearance west %.2f east %.2f south %.2f north %.2f" $macro_instance \
  $macro_x $macro_y [expr {$macro_x - $core_x0}] [expr {$core_x1 - $macro_x - $macro_width}] \
  [expr {$macro_y - $core_y0}] [expr {$core_y1 - $macro_y - $macro_height}]]
check_macros

# No rows under the macro and its halo. The rows beside it are cut here, since
# the router's own row cutter took the rows above and below the macro as well.
set halo [expr {round($macro_halo * $db_units)}]
set box [$macro getBBox]
set site_master [[lindex [$block getRows] 0] getSite]
set site_step [$site_master getWidth]
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lappend rows [list [$row getName] [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax] [$row_box dy]]
  odb::dbRow_destroy $row
}
set row_segments 0
foreach entry $rows {
  lassign $entry name y orient x0 x1 height
  if {$y + $height <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} {
    set spans [list [list $x0 $x1 ""]]
  } else {
    set west [expr {$x0 + (([$box xMin] - $halo - $x0) / $site_step) * $site_step}]
    set east [expr {$x1 - (($x1 - [$box xMax] - $halo) / $site_step) * $site_step}]
    set spans [list [list $x0 $west _w] [list $east $x1 _e]]
  }
  foreach span $spans {
    lassign $span start end suffix
    set sites [expr {($end - $start) / $site_step}]
    if {$sites > 0} {
      odb::dbRow_create $block $name$suffix $site_master $start $y $orient HORIZONTAL $sites $site_step
      incr row_segments
    }
  }
}
puts "rows: [llength $rows], in $row_segments segments beside the macro"
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

global_connect
check_supply_pins

save_stage floorplan
