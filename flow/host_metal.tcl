source [file join [file dirname [info script]] settings.tcl]
set thread_count 4
source [file join [file dirname [info script]] common.tcl]

set case $env(HOST_METAL_CASE)
set output $env(HOST_METAL_OUTPUT)
set design $flow_build/final.odb
if {[info exists env(HOST_METAL_DESIGN)]} {
  set design $env(HOST_METAL_DESIGN)
}
set fill_kind grounded
if {[info exists env(HOST_METAL_FILL)]} {
  set fill_kind $env(HOST_METAL_FILL)
}
if {$case ni {bare straps shifted}} {
  error "no host metal case named $case"
}
if {$fill_kind ni {grounded floating}} {
  error "no fill kind named $fill_kind"
}
file mkdir $output/parasitics

# the routed macro, held in memory only, so that the database is not changed
read_libraries slow
read_db $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set report_lines [list "design $design" "case $case" "fill $fill_kind"]

proc um {value} {
  return [expr {round($value * $::units)}]
}

# straps across the whole die: one net every host_strap_pitch from the
# offset, the other half a pitch above, repeated down to the lower edge as
# well, so that the shifted case starts with VSS at the offset
set strap_offset $host_strap_offset
if {$case eq "shifted"} {
  set strap_offset [expr {$host_strap_offset + $host_strap_pitch / 2.0}]
}
set strap_bands {}
set strap_area 0
if {$case ne "bare"} {
  foreach net_name {VDD VSS} index {0 1} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "the design has no net $net_name"
    }
    set first [expr {$strap_offset + $index * $host_strap_pitch / 2.0}]
    set lowest [expr {$first - $host_strap_pitch * floor(($first - $host_strap_width / 2.0) / $host_strap_pitch)}]
    set wire [odb::dbSWire_create $net ROUTED]
    set centres {}
    for {set centre $lowest} {[um [expr {$centre + $host_strap_width / 2.0}]] <= [$die yMax] - [$die yMin]} \
      {set centre [expr {$centre + $host_strap_pitch}]} {
      set y0 [expr {[$die yMin] + [um [expr {$centre - $host_strap_width / 2.0}]]}]
      set y1 [expr {[$die yMin] + [um [expr {$centre + $host_strap_width / 2.0}]]}]
      odb::dbSBox_create $wire $layer [$die xMin] $y0 [$die xMax] $y1 STRIPE
      lappend strap_bands [list $y0 $y1]
      lappend centres [format %.3f $centre]
      set strap_area [expr {$strap_area + double([$die dx]) * ($y1 - $y0)}]
    }
    lappend report_lines "$net_name straps: [llength $centres], [format %g $host_strap_width] um wide, centres (um above the lower edge) $centres"
  }
}

# Fill at the densest raster that the kit's TopMetal2 fill rules allow:
# shapes 5 to 10 um on a side (TM2Fil.a and a1), 3 um apart (TM2Fil.b) and
# 3 um from drawn TopMetal2 (TM2Fil.c). Each free band is split into equal
# shapes and gaps, and half a gap is kept from the die edge so that the
# host's fill outside can follow the same raster.
set fill_min 5.0
set fill_max 10.0
set fill_space 3.0
set fill_strap_space 3.0
set density_max 0.70

# starts and sizes of the shapes that fill an interval
proc raster {low high} {
  global fill_min fill_max fill_space grid units
  set length [expr {double($high - $low) / $units}]
  if {$length < $fill_min} {
    return {}
  }
  set count [expr {int(ceil(($length + $fill_space) / ($fill_max + $fill_space)))}]
  set size [expr {($length - ($count - 1) * $fill_space) / $count}]
  if {$size < $fill_min} {
    incr count -1
    set size $fill_max
  }
  set size [expr {int(floor($size * $units / $grid)) * $grid}]
  set step [expr {$size + round($fill_space * $units)}]
  set shapes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend shapes [list [expr {$low + $index * $step}] $size]
  }
  return $shapes
}

set edge [um [expr {$fill_space / 2.0}]]
set clearance [um $fill_strap_space]
set free_bands {}
set low [expr {[$die yMin] + $edge}]
foreach band [lsort -integer -index 0 $strap_bands] {
  lassign $band y0 y1
  if {$y0 - $clearance > $low} {
    lappend free_bands [list $low [expr {$y0 - $clearance}]]
  }
  set low [expr {max($low, $y1 + $clearance)}]
}
if {[$die yMax] - $edge > $low} {
  lappend free_bands [list $low [expr {[$die yMax] - $edge}]]
}
set columns [raster [expr {[$die xMin] + $edge}] [expr {[$die xMax] - $edge}]]
if {$case eq "bare"} {
  set free_bands {}
}

# Grounded fill is a special net of its own, which the extractor grounds
# like the supplies. Floating fill is drawn as fill shapes without a net.
if {$fill_kind eq "grounded" && [llength $free_bands] > 0} {
  set fill_net [odb::dbNet_create $block host_fill]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
}
set fill_count 0
set fill_area 0
set sizes {}
foreach band $free_bands {
  foreach row [raster {*}$band] {
    lassign $row y height
    foreach column $columns {
      lassign $column x width
      if {$fill_kind eq "grounded"} {
        odb::dbSBox_create $fill_wire $layer $x $y [expr {$x + $width}] [expr {$y + $height}] FILLWIRE
      } else {
        odb::dbFill_create $block 0 0 $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
      }
      incr fill_count
      set fill_area [expr {$fill_area + double($width) * $height}]
      dict set sizes [format "%.3f x %.3f" [expr {double($width) / $units}] [expr {double($height) / $units}]] 1
    }
  }
}
if {$fill_count == 0 && $case ne "bare"} {
  error "no room for TopMetal2 fill"
}

# the layer's density over the die, against the kit's global limit (TM2.d)
set die_area [expr {double([$die dx]) * [$die dy]}]
set density [expr {($strap_area + $fill_area) / $die_area}]
lappend report_lines \
  "fill shapes: $fill_count, sizes (um) [join [dict keys $sizes] {, }], [format %g $fill_space] um apart, [format %g $fill_strap_space] um from the straps" \
  [format "TopMetal2 density over the die: straps %.1f%%, fill %.1f%%, together %.1f%% (at most %.0f%%)" \
    [expr {100 * $strap_area / $die_area}] [expr {100 * $fill_area / $die_area}] [expr {100 * $density}] [expr {100 * $density_max}]]
if {$density > $density_max} {
  error [format "TopMetal2 density %.1f%% is over %.0f%%" [expr {100 * $density}] [expr {100 * $density_max}]]
}

# parasitics with the flow's rules and with each of the kit's rule sets, of
# the signal nets alone as in the hand-off
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [sta::find_net [$net getName]]
  }
}
set rule_files [dict create flow $rcx_rules]
dict for {rc rules} $rcx_kit_rules {
  dict set rule_files kit_$rc $rules
}
dict for {name rules} $rule_files {
  extract_parasitics -ext_model_file $rules
  write_spef -nets $signal_nets $output/parasitics/$name.spef
  lappend report_lines "parasitics $name: $rules"
}

set stream [open $output/host_metal.rpt w]
puts $stream [join $report_lines "\n"]
close $stream
puts [join $report_lines "\n"]
