set flow_build $env(FLOW_BUILD)
set_thread_count $thread_count

# one corner up to placement, slow and fast from the clock tree on
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# fail on a constraint whose object list matches nothing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] queries in $sdc match nothing"
  }
}

proc load_stage {stage {sdc ""} {corners slow}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_libraries $corners
  read_db $::flow_build/$stage.odb
  read_constraints $sdc
}

proc save_stage {stage} {
  write_db $::flow_build/$stage.odb
  write_def $::flow_build/$stage.def
}

# every supply pin on a net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# macros inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "macro $name is in [$inst getOrient], not R0 or MX"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
}

# fill cells in every row, then out again far from any logic, so that Activ
# and GatPoly fill can cover the wide empty parts of the core
proc fill_rows {} {
  global fill_cells fill_pattern fill_cell_reach
  filler_placement $fill_cells

  set block [ord::get_db_block]
  set bin [expr {round($fill_cell_reach * [$block getDbUnitsPerMicron])}]
  set occupied {}
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    if {[string match $fill_pattern [$master getName]]} {
      lappend fillers $inst
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict set occupied $x,$y 1
      }
    }
  }
  set removed 0
  foreach inst $fillers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $occupied [expr {$x + $dx}],[expr {$y + $dy}]]} {
          set near 1
        }
      }
    }
    if {!$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill cells: [expr {[llength $fillers] - $removed}] kept, $removed far from logic removed"
}
