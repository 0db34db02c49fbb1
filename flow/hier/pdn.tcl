source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

load_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# the straps start where the macro's integration notes put the first one,
# counted from the macro's lower edge; the other net is half a pitch above.
# The offset is the first strap's centre line.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_box [[$block findInst $macro_instance] getBBox]
set core_box [$block getCoreArea]
set strap_offset [expr {([$macro_box yMin] - [$core_box yMin]) / double($units) + $host_strap_offset}]
set strap_spacing [expr {$host_strap_pitch / 2 - $host_strap_width}]
puts [format "TopMetal2 straps: %s first, centred %.2f um above the core's lower edge" $host_strap_first $strap_offset]

# core: ring joined to the supply pads, rails in the clearance rows, straps over the macro
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $host_strap_width -pitch $host_strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -starts_with $host_strap_first -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the macro's TopMetal1 stripes, joined to the straps where they cross
define_pdn_grid -name macro_grid -macro -instances $macro_instance -voltage_domains CORE
add_pdn_connect -grid macro_grid -layers {TopMetal1 TopMetal2}

pdngen

# the ring joins the pads on the east and west sides only, so the north and
# south supply pads get straps of their own: on TopMetal2 where the net's ring
# is the outer one, else on TopMetal1 with a via onto the inner ring
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set join_width [expr {round($pad_join_width * [$block getDbUnitsPerMicron])}]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set ring_via NULL
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set box [$via getBBox]
    if {[$box dx] == round($ring_width * [$block getDbUnitsPerMicron]) && [$box dy] == [$box dx]} {
      set ring_via $via
    }
  }
}

proc ring_segment {net side} {
  set best NULL
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {$best eq "NULL" || ($side eq "north" && [$sbox yMax] > [$best yMax]) || ($side eq "south" && [$sbox yMin] < [$best yMin])} {
        set best $sbox
      }
    }
  }
  return $best
}

# pin rectangles of a pad on one layer, in the layout
proc pad_pin_boxes {inst pin layer} {
  set boxes {}
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$inst getOrient] eq "MX"} {
        lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + $height - [$shape yMax]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + $height - [$shape yMin]}]]
      } else {
        lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
  return $boxes
}

# nearest pin box to the core
proc core_side_box {boxes side} {
  set sorted [lsort -integer -index [expr {$side eq "north" ? 1 : 3}] $boxes]
  return [expr {$side eq "north" ? [lindex $sorted 0] : [lindex $sorted end]}]
}

# no wire of another supply net on the layer under the strap
proc clear_of_others {net layer x0 y0 x1 y1} {
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMin] < $x1 && $x0 < [$sbox xMax] && [$sbox yMin] < $y1 && $y0 < [$sbox yMax]} {
          return 0
        }
      }
    }
  }
  return 1
}

# no via of the net itself where the strap meets the ring, or the cuts collide
proc clear_of_vias {net x0 y0 x1 y1} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox xMin] < $x1 && $x0 < [$sbox xMax] && [$sbox yMin] < $y1 && $y0 < [$sbox yMax]} {
        return 0
      }
    }
  }
  return 1
}

set joins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set pin vdd
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
    set pin vss
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    continue
  }
  set ring [ring_segment $net $side]
  set other_ring [ring_segment [$block findNet [expr {$pin eq "vdd" ? "VSS" : "VDD"}]] $side]
  set outer [expr {$side eq "north" ? [$ring yMax] > [$other_ring yMax] : [$ring yMin] < [$other_ring yMin]}]
  set swire [odb::dbSWire_create $net ROUTED]
  set top2_pins [pad_pin_boxes $inst $pin TopMetal2]
  set inner_top2 {}
  foreach pin_box $top2_pins {
    if {[lindex $pin_box 1] > [$box yMin] + 100000 || [lindex $pin_box 3] < [$box yMax] - 100000} {
      lappend inner_top2 $pin_box
    }
  }
  if {$outer && [llength $inner_top2] > 0} {
    lassign [core_side_box $inner_top2 $side] px0 py0 px1 py1
    set x0 [expr {($px0 + $px1 - $join_width) / 2}]
    if {$side eq "north"} {
      odb::dbSBox_create $swire $top2 $x0 [$ring yMin] [expr {$x0 + $join_width}] $py1 STRIPE
    } else {
      odb::dbSBox_create $swire $top2 $x0 $py0 [expr {$x0 + $join_width}] [$ring yMax] STRIPE
    }
  } else {
    lassign [core_side_box [pad_pin_boxes $inst $pin TopMetal1] $side] px0 py0 px1 py1
    set width [$ring dy]
    set placed 0
    for {set x0 [expr {$px0 + 5000}]} {$x0 + $width <= $px1 - 5000} {incr x0 1000} {
      if {$side eq "north"} {
        set y0 [$ring yMin]
        set y1 $py1
      } else {
        set y0 $py0
        set y1 [$ring yMax]
      }
      if {[clear_of_others $net $top1 [expr {$x0 - 3000}] $y0 [expr {$x0 + $width + 3000}] $y1]
          && [clear_of_vias $net [expr {$x0 - 3000}] [$ring yMin] [expr {$x0 + $width + 3000}] [$ring yMax]]} {
        odb::dbSBox_create $swire $top1 $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
        odb::dbSBox_create $swire $ring_via [expr {$x0 + $width / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no clear place for a strap from [$inst getName] to its ring"
    }
  }
  incr joins
}
puts "supply pads joined to the ring by straps of their own: $joins"

# Where pdngen met a pad's join to the ring, it cut the strap back to the
# macro's first stripe of its net. Each end is drawn on to its own ring
# wherever it keeps the spacing to every shape of the other net there, and
# else to the core's edge, so that every strap spans the whole macro.
set strap_width [expr {round($host_strap_width * $units)}]
proc ring_side {net side} {
  set best NULL
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {$best eq "NULL" || ($side eq "east" && [$sbox xMax] > [$best xMax]) || ($side eq "west" && [$sbox xMin] < [$best xMin])} {
        set best $sbox
      }
    }
  }
  return $best
}
# The ring generator joined every pad on the east and west sides to the ring,
# many of them at the height of a strap of the other net, where it then cut
# the strap back to the macro's first stripe of its net. The joins within
# the spacing of a strap are taken out, and each strap runs on to its ring,
# with a via, and on to the pads' rail of its net where a join of its own
# net had found the rail.
proc outside_side {sbox} {
  global core_box
  if {[$sbox xMax] <= [$core_box xMin]} {
    return west
  } elseif {[$sbox xMin] >= [$core_box xMax]} {
    return east
  }
  return ""
}
proc via_top {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [[$via getTopLayer] getName]
}
set strap_space [expr {round(5.0 * $units)}]
set strap_rows {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top2 && [$sbox getWireShapeType] eq "STRIPE" && [$sbox dy] == $strap_width
          && [$sbox yMin] >= [$macro_box yMin] && [$sbox yMax] <= [$macro_box yMax]} {
        lappend strap_rows [list $name [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set joins_removed 0
set taken_joins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set reach($name,west) ""
  set reach($name,east) ""
  set doomed {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top2 || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set side [outside_side $sbox]
      if {$side eq ""} {
        continue
      }
      if {$side eq "west" && ($reach($name,west) eq "" || [$sbox xMin] < $reach($name,west))} {
        set reach($name,west) [$sbox xMin]
      }
      if {$side eq "east" && ($reach($name,east) eq "" || [$sbox xMax] > $reach($name,east))} {
        set reach($name,east) [$sbox xMax]
      }
      set clash 0
      foreach row $strap_rows {
        lassign $row other row_y0 row_y1
        if {[$sbox yMin] < $row_y1 + $strap_space && $row_y0 - $strap_space < [$sbox yMax]} {
          set clash 1
        }
      }
      if {$clash} {
        lappend doomed $sbox
      }
      lappend taken_joins [list $name $side [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
    }
  }
  foreach sbox $doomed {
    set x0 [$sbox xMin]
    set y0 [$sbox yMin]
    set x1 [$sbox xMax]
    set y1 [$sbox yMax]
    odb::dbSBox_destroy $sbox
    incr joins_removed
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if {[$via isVia] && [via_top $via] eq "TopMetal2"
            && [$via xMin] < $x1 && $x0 < [$via xMax] && [$via yMin] < $y1 && $y0 < [$via yMax]} {
          odb::dbSBox_destroy $via
        }
      }
    }
  }
  if {$reach($name,west) eq "" || $reach($name,east) eq ""} {
    error "the ring generator joined no pad to the $name ring on the east or west side"
  }
}
puts "pad joins on the east and west sides taken out: $joins_removed"

proc ring_side {net side} {
  set best NULL
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {$best eq "NULL" || ($side eq "east" && [$sbox xMax] > [$best xMax]) || ($side eq "west" && [$sbox xMin] < [$best xMin])} {
        set best $sbox
      }
    }
  }
  return $best
}
set strap_joins 0
set rail_links 0
set min_join [expr {round(3.0 * $units)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top2 && [$sbox getWireShapeType] eq "STRIPE" && [$sbox dy] == $strap_width
          && [$sbox yMin] >= [$macro_box yMin] && [$sbox yMax] <= [$macro_box yMax]} {
        lappend straps $sbox
      }
    }
  }
  foreach side {west east} {
    set ring [ring_side $net $side]
    foreach sbox $straps {
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      if {$side eq "west"} {
        set x0 [$ring xMin]
        set x1 [$sbox xMin]
      } else {
        set x0 [$sbox xMax]
        set x1 [$ring xMax]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      if {$x0 < $x1} {
        odb::dbSBox_create $swire $top2 $x0 $y0 $x1 $y1 STRIPE
        odb::dbSBox_create $swire $ring_via [expr {([$ring xMin] + [$ring xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      }
      # beyond the ring only where a taken join lay, which found the pads' rail
      foreach join $taken_joins {
        lassign $join join_net join_side join_y0 join_y1 join_x0 join_x1
        set top [expr {min($y1, $join_y1)}]
        set bottom [expr {max($y0, $join_y0)}]
        if {$join_net ne $name || $join_side ne $side || $top - $bottom < $min_join} {
          continue
        }
        if {$side eq "west"} {
          odb::dbSBox_create $swire $top2 $join_x0 $bottom [$ring xMin] $top STRIPE
        } else {
          odb::dbSBox_create $swire $top2 [$ring xMax] $bottom $join_x1 $top STRIPE
        }
        incr rail_links
      }
      incr strap_joins
    }
  }
}
puts "strap ends drawn on to their ring: $strap_joins, with $rail_links links on to the pads' rail"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

save_stage pdn
