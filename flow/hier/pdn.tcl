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
# wherever it keeps the spacing to every shape of the other net there.
set strap_width [expr {round($host_strap_width * $units)}]
set strap_space [expr {round(5.0 * $units)}]
proc other_net_clear {net layer x0 y0 x1 y1} {
  foreach other {VDD VSS} {
    set other_net [[ord::get_db_block] findNet $other]
    if {$other_net eq $net} {
      continue
    }
    foreach swire [$other_net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMin] < $x1 && $x0 < [$sbox xMax] && [$sbox yMin] < $y1 && $y0 < [$sbox yMax]} {
          return 0
        }
      }
    }
  }
  return 1
}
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
# on: a via of the net overlaps the crossing; near: one lies within the space
proc via_at {net x0 y0 x1 y1 space} {
  set state none
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      set box [$sbox getBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        return on
      }
      if {[$box xMin] < $x1 + $space && $x0 - $space < [$box xMax] && [$box yMin] < $y1 + $space && $y0 - $space < [$box yMax]} {
        set state near
      }
    }
  }
  return $state
}
set extended 0
set ends_open 0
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
        if {[$sbox xMin] <= [$ring xMin]} {
          continue
        }
        set x0 [$ring xMin]
        set x1 [$sbox xMin]
      } else {
        if {[$sbox xMax] >= [$ring xMax]} {
          continue
        }
        set x0 [$sbox xMax]
        set x1 [$ring xMax]
      }
      if {![other_net_clear $net $top2 [expr {$x0 - $strap_space}] [expr {$y0 - $strap_space}] [expr {$x1 + $strap_space}] [expr {$y1 + $strap_space}]]} {
        incr ends_open
        continue
      }
      # a via of the pad's join may stand on the crossing already
      set crossing [list [$ring xMin] $y0 [$ring xMax] $y1]
      set via_state [via_at $net {*}$crossing $strap_space]
      if {$via_state eq "near"} {
        incr ends_open
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $top2 $x0 $y0 $x1 $y1 STRIPE
      if {$via_state eq "none"} {
        odb::dbSBox_create $swire $ring_via [expr {([$ring xMin] + [$ring xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      }
      incr extended
    }
  }
}
puts "strap ends drawn on to their ring: $extended, left short of a pad's join: $ends_open"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

save_stage pdn
