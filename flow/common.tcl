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

# the hand-off's libraries of a corner, where the variant names its own
proc read_handoff_libraries {corner} {
  if {![info exists ::handoff_${corner}_libs]} {
    read_libraries $corner
    return
  }
  foreach lib [set ::handoff_${corner}_libs] {
    read_liberty $lib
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
  foreach port $::repair_skip_outputs {
    set_false_path -to [get_ports $port]
  }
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
  if {[info exists ::nwell_gap_reach]} {
    close_nwell_gaps
  }
}

# Where rows face each other's NWell, a run of cells that ends just before
# the other row's run begins leaves the two NWells a diagonal gap under the
# kit's NWell space (NW.b). Fill cells carry the shorter row's run on until
# the two overlap.
proc close_nwell_gaps {} {
  global fill_cells
  set block [ord::get_db_block]
  set reach [expr {round($::nwell_gap_reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $runs {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    dict set runs $y $merged
  }
  set masters {}
  foreach name $fill_cells {
    set master [[ord::get_db] findMaster $name]
    lappend masters [list [$master getWidth] $master]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set added 0
  set ys [lsort -integer [dict keys $rows]]
  foreach lower $ys upper [lrange $ys 1 end] {
    if {$upper eq "" || ![dict exists $runs $lower] || ![dict exists $runs $upper]} {
      continue
    }
    if {[lindex [dict get $rows $lower] 0] ne "R0" || [lindex [dict get $rows $upper] 0] ne "MX"} {
      continue
    }
    foreach {first second} [list $lower $upper $upper $lower] {
      foreach end_span [dict get $runs $first] {
        set end [lindex $end_span 1]
        foreach start_span [dict get $runs $second] {
          set start [lindex $start_span 0]
          if {$start <= $end || $start - $end > $reach} {
            continue
          }
          # the other row's run must not already cover the end
          set covered 0
          foreach span [dict get $runs $second] {
            if {[lindex $span 0] <= $end && $end < [lindex $span 1]} {
              set covered 1
            }
          }
          if {$covered} {
            continue
          }
          lassign [dict get $rows $first] orient row_x0 row_x1 site
          set stop [expr {$start + 2 * $site}]
          foreach span [dict get $runs $first] {
            if {[lindex $span 0] > $end && [lindex $span 0] < $stop} {
              set stop [lindex $span 0]
            }
          }
          set stop [expr {min($stop, $row_x1)}]
          set x $end
          foreach entry $masters {
            lassign $entry width master
            while {$x + $width <= $stop} {
              set inst [odb::dbInst_create $block $master "NWELL_FILL_$added"]
              $inst setOrient $orient
              $inst setLocation $x $first
              $inst setPlacementStatus PLACED
              incr x $width
              incr added
            }
          }
          dict set runs $first [lsort -integer -index 0 [concat [dict get $runs $first] [list [list $end $x]]]]
        }
      }
    }
  }
  puts "fill cells added where facing NWells ended apart: $added"
}

# spare and metal revision cells, by name
proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ${::spare_prefix}* $name] || [string match $::revision_pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

# once legal, the spares keep their places through every later placement
proc lock_spares {} {
  set count 0
  foreach inst [spare_insts] {
    $inst setPlacementStatus LOCKED
    incr count
  }
  puts "spare and revision cells locked: $count"
}
