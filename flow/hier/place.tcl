source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

load_stage pdn

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro [$block findInst $macro_instance]
set macro_box [$macro getBBox]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# centre of a pin of an instance, in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spot just outside the macro's edge that holds the pin, clear of the halo
proc beside_macro {iterm step} {
  global macro_box macro_halo units row_height
  lassign [pin_centre $iterm] x y
  set gap [expr {round(($macro_halo + 0.5) * $units) + $step}]
  set row [expr {round($row_height * $units)}]
  set edges [list \
    [list west [expr {$x - [$macro_box xMin]}]] [list east [expr {[$macro_box xMax] - $x}]] \
    [list south [expr {$y - [$macro_box yMin]}]] [list north [expr {[$macro_box yMax] - $y}]]]
  switch [lindex [lsort -integer -index 1 $edges] 0 0] {
    west {return [list [expr {[$macro_box xMin] - $gap - 5 * $units}] $y]}
    east {return [list [expr {[$macro_box xMax] + $gap}] $y]}
    south {return [list $x [expr {[$macro_box yMin] - $gap - $row}]]}
  }
  return [list $x [expr {[$macro_box yMax] + $gap}]]
}

proc add_cell {name master location} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

set added {}

# pin delay cells: pad, delay cells, then the buffer beside the macro's pin
foreach {pin count} $pin_delay_cells {
  set pin_iterm [$macro findITerm $pin]
  set net [pin_net $macro $pin]
  $pin_iterm disconnect
  set previous $net
  for {set index 0} {$index <= $count} {incr index} {
    set master [expr {$index < $count ? $pin_delay_cell : $pin_driver_cell}]
    set name [expr {$index < $count ? "pin_delay_${pin}_$index" : "pin_driver_$pin"}]
    set inst [add_cell $name $master [beside_macro $pin_iterm [expr {($count - $index) * 3 * $units}]]]
    [$inst findITerm A] connect $previous
    set output [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm X] connect $output
    set previous $output
    lappend added $name
  }
  $pin_iterm connect $previous
  puts "pin $pin: $count x $pin_delay_cell and $pin_driver_cell"
}

# output buffers where the pad is far from the pin
foreach iterm [$macro getITerms] {
  if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  set far 0
  lassign [pin_centre $iterm] px py
  foreach load [$net getITerms] {
    if {$load eq $iterm} {
      continue
    }
    lassign [pin_centre $load] lx ly
    set reach [expr {(abs($lx - $px) + abs($ly - $py)) / double($units)}]
    if {$reach > $output_buffer_reach} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set name "pin_buffer_[string map {[ _ ] {}} $pin]"
  set inst [add_cell $name $output_buffer_cell [beside_macro $iterm 0]]
  set pin_side [odb::dbNet_create $block "${name}_in"]
  $iterm disconnect
  $iterm connect $pin_side
  [$inst findITerm A] connect $pin_side
  [$inst findITerm X] connect $net
  lappend added $name
  puts [format "output %s: %s, pad %.0f um from the pin" $pin $output_buffer_cell $reach]
}

# The macro's abstract states no antenna area, so the checker cannot see
# its pins. A diode stands beside each of its inputs and beside each gate
# that it drives.
foreach iterm [$macro getITerms] {
  set type [$iterm getIoType]
  if {$type ni {INPUT OUTPUT} || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  set targets {}
  if {$type eq "INPUT"} {
    lappend targets $iterm
  } else {
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getType] eq "CORE"} {
        lappend targets $load
      }
    }
  }
  foreach target $targets {
    set name "pin_diode_[string map {[ _ ] {}} $pin]"
    set inst [add_cell $name $antenna_diode [beside_macro $iterm [expr {2 * $units}]]]
    [$inst findITerm A] connect $net
    lappend added $name
  }
}
puts "cells added at this level: [llength $added]"

global_connect
detailed_placement
check_placement -verbose
check_supply_pins

save_stage place
