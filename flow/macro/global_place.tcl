source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

load_stage pdn
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($db_units)}]
set core_y0 [expr {[$core yMin] / double($db_units)}]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The SPI slave stands in the south band beside its pins. In shift, scan_en
# and rst_n reach its falling edge registers within the 2 ns that 45% outside
# leaves of the half period; from the channels north of the macro rows they
# took 3 ns.
set region_box [list [expr {$core_x0 + $spi_region_x0}] $core_y0 \
  [expr {$core_x0 + $spi_region_x0 + $spi_region_width}] [expr {$core_y0 + $spi_region_height}]]
set region [odb::dbRegion_create $block spi_south]
odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $db_units)}}]
set group [odb::dbGroup_create $region spi_south]
set members 0
foreach inst [$block getInsts] {
  if {[string match $spi_region_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "spi_south: $members cells in [lmap value $region_box {format %.1f $value}]"

# a first placement without the pins shows where each port's logic sits
global_placement -density $place_density -random_seed $place_seed -skip_io

# no pin beside a macro that stands flush with the core edge, nor near a corner
set die [$block getDieArea]
set clearance [expr {round($pin_macro_clearance * $db_units)}]
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {([$box yMin] - $clearance) / double($db_units)}]
  set y1 [expr {([$box yMax] + $clearance) / double($db_units)}]
  set x0 [expr {([$box xMin] - $clearance) / double($db_units)}]
  set x1 [expr {([$box xMax] + $clearance) / double($db_units)}]
  # flush within the clearance, since the macros snap to the site grid
  if {[$core xMax] - [$box xMax] < $clearance} {
    lappend excluded -exclude [format "right:%.2f-%.2f" $y0 $y1]
  }
  if {[$box xMin] - [$core xMin] < $clearance} {
    lappend excluded -exclude [format "left:%.2f-%.2f" $y0 $y1]
  }
  if {[$core yMax] - [$box yMax] < $clearance} {
    lappend excluded -exclude [format "top:%.2f-%.2f" $x0 $x1]
  }
  if {[$box yMin] - [$core yMin] < $clearance} {
    lappend excluded -exclude [format "bottom:%.2f-%.2f" $x0 $x1]
  }
}
set die_x [expr {[$die xMax] / double($db_units)}]
set die_y [expr {[$die yMax] / double($db_units)}]
foreach edge {left right} {
  lappend excluded -exclude [format "%s:0-%.2f" $edge $pin_corner_clearance]
  lappend excluded -exclude [format "%s:%.2f-%.2f" $edge [expr {$die_y - $pin_corner_clearance}] $die_y]
}
foreach edge {top bottom} {
  lappend excluded -exclude [format "%s:0-%.2f" $edge $pin_corner_clearance]
  lappend excluded -exclude [format "%s:%.2f-%.2f" $edge [expr {$die_x - $pin_corner_clearance}] $die_x]
}

# the tone channel's span on the east edge: between the two upper rows of
# macros that stand flush with it
set east_rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK" && [$core xMax] - [$box xMax] < $clearance} {
    lappend east_rows [list [$box yMin] [$box yMax]]
  }
}
set east_rows [lsort -unique -integer -decreasing -index 1 $east_rows]
if {[llength $east_rows] < 2} {
  error "fewer than two rows of macros stand flush with the east edge"
}
set tone_low [expr {([lindex $east_rows 1 1] + $clearance) / double($db_units)}]
set tone_high [expr {([lindex $east_rows 0 0] - $clearance) / double($db_units)}]
puts [format "tone channel pins: %.2f to %.2f um on the east edge" $tone_low $tone_high]

# each side's pins where their logic sits
foreach {side edge} {east right north top west left south bottom} {
  set pins [set pins_$side]
  if {$side eq "east"} {
    set_io_pin_constraint -pin_names $pins_tone_channel -region [format "right:%.2f-%.2f" $tone_low $tone_high]
    set pins [lmap name $pins {expr {$name in $pins_tone_channel ? [continue] : $name}}]
  }
  set_io_pin_constraint -pin_names $pins -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance {*}$excluded

# No signal wire in the margin but the pins' own entries, so that no wire of
# the macro runs along its edge beside the host's wiring. Each signal pin
# opens a window on every layer, since a pin's wire may change layer on its
# way in; TopMetal1 stays open where the supply stripes cross the margin.
set tech [ord::get_db_tech]
set window [expr {round($pin_entry_window * $db_units)}]
set strips [dict create \
  west [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  east [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
  south [list [$core xMin] [$die yMin] [$core xMax] [$core yMin]] \
  north [list [$core xMin] [$core yMax] [$core xMax] [$die yMax]]]
set openings [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    foreach layer [concat $margin_blocked_layers TopMetal1] {
      if {[$box xMin] <= [$die xMin]} {
        dict lappend openings west,$layer [list [$box yMin] [$box yMax]]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend openings east,$layer [list [$box yMin] [$box yMax]]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend openings south,$layer [list [$box xMin] [$box xMax]]
      } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend openings north,$layer [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1" || [$sbox dx] > [$sbox dy]} {
        continue
      }
      foreach side {south north} {
        dict lappend openings $side,TopMetal1 [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set blockages 0
dict for {side strip} $strips {
  lassign $strip x0 y0 x1 y1
  set along [expr {$side in {west east}}]
  foreach layer_name [concat $margin_blocked_layers TopMetal1] {
    set layer [$tech findLayer $layer_name]
    set start [expr {$along ? $y0 : $x0}]
    set end [expr {$along ? $y1 : $x1}]
    set spans {}
    set found [expr {[dict exists $openings $side,$layer_name] ? [dict get $openings $side,$layer_name] : {}}]
    foreach opening [lsort -integer -index 0 $found] {
      lassign $opening low high
      if {$low - $window > $start} {
        lappend spans [list $start [expr {$low - $window}]]
      }
      set start [expr {max($start, $high + $window)}]
    }
    if {$start < $end} {
      lappend spans [list $start $end]
    }
    foreach span $spans {
      lassign $span low high
      if {$along} {
        odb::dbObstruction_create $block $layer $x0 $low $x1 $high
      } else {
        odb::dbObstruction_create $block $layer $low $y0 $high $y1
      }
      incr blockages
    }
  }
}
puts "routing blockages in the margin: $blockages"

# TopMetal1 corridor: the north pins' span widened by the margin, from the
# halo below the macros that it crosses first up to the north edge
set pin_xs {}
foreach name $top_layer_corridor_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] < [$die yMax]} {
      error "corridor pin $name is not on the north edge"
    }
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set margin [expr {round($top_layer_corridor_margin * $db_units)}]
set corridor_x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_xs] - $margin)}]
set corridor_x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_xs] + $margin)}]
set first_top -1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" || [$box xMax] <= $corridor_x0 || [$box xMin] >= $corridor_x1} {
    continue
  }
  if {[$box yMax] > $first_top} {
    set first_top [$box yMax]
    set first_bottom [$box yMin]
  } elseif {[$box yMax] == $first_top} {
    set first_bottom [expr {min($first_bottom, [$box yMin])}]
  }
}
if {$first_top < 0} {
  error "the TopMetal1 corridor crosses no macro"
}
set corridor_y0 [expr {max([$core yMin], $first_bottom - round($macro_halo * $db_units))}]
puts [format "TopMetal1 corridor: %.2f to %.2f um, from %.2f um up" [expr {$corridor_x0 / double($db_units)}] \
  [expr {$corridor_x1 / double($db_units)}] [expr {$corridor_y0 / double($db_units)}]]

# TopMetal1 closed in the core outside the corridor, between the stripes
set top_layer [$tech findLayer TopMetal1]
set stripes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox dx] < [$sbox dy]} {
        lappend stripes [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set stripes [lsort -unique -integer -index 0 $stripes]
set closed 0
foreach area [list [list [$core xMin] [$core yMin] $corridor_x0 [$core yMax]] \
  [list $corridor_x1 [$core yMin] [$core xMax] [$core yMax]] \
  [list $corridor_x0 [$core yMin] $corridor_x1 $corridor_y0]] {
  lassign $area x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    continue
  }
  set start $x0
  foreach stripe $stripes {
    lassign $stripe low high
    if {$high <= $start || $low >= $x1} {
      continue
    }
    if {$low > $start} {
      odb::dbObstruction_create $block $top_layer $start $y0 $low $y1
      incr closed
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} {
    odb::dbObstruction_create $block $top_layer $start $y0 $x1 $y1
    incr closed
  }
}
puts "TopMetal1 blockages outside the corridor: $closed"

# a buffer at every port, since no pad stands between the host and the logic
buffer_ports -inputs -outputs

# pins fixed, then the placement that the later stages start from
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
global_placement -density $place_density -random_seed $place_seed -timing_driven

save_stage global_place
