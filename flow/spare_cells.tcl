source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# clock and scan enable from their pads
proc pad_core_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  # a macro has no pads: the port's own net, or its port buffer's output
  if {[llength $::pads_east] == 0} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match $::buffer_pattern [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
    return [$bterm getNet]
  }
  error "port $port_name reaches no pad"
}
set clock_net [pad_core_net clk]
set scan_en_net [pad_core_net scan_en]

# cluster centres from scripts/spare_clusters.py
set centres {}
set file [open $flow_build/spare_clusters.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\S+) (\S+)$} $line -> cluster x y]} {
    lappend centres $cluster $x $y
  }
}
close $file
if {[llength $centres] == 0} {
  error "no spare cluster centres in $flow_build/spare_clusters.txt"
}

proc new_inst {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master_name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# spare flops of other clocks go to the cluster nearest their block's registers
set clock_flops [dict create]
foreach {clock pattern count} $spare_clock_flops {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [lmap p $register_patterns {string match $p $master}] 1] < 0} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    incr registers
  }
  if {$registers == 0} {
    error "no register matches $pattern for the spare flops of $clock"
  }
  set block_x [expr {$sum_x / $registers}]
  set block_y [expr {$sum_y / $registers}]
  set nearest ""
  foreach {cluster x_um y_um} $centres {
    set distance [expr {hypot($x_um - $block_x, $y_um - $block_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $cluster
      set nearest_distance $distance
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    dict lappend clock_flops $nearest $clock $index
  }
  puts [format "spare flops of %s: %d in cluster %s, %.1f um from the centre of %d registers of %s" \
    $clock $count $nearest $nearest_distance $registers $pattern]
}

# Each cluster sits in two rows at its centre, where the legalizer spreads
# it among the logic. Inputs go to the cluster's own tie cells, at most
# spare_tie_fanout pins each; outputs stay open.
set flop_master [dict get $spare_kinds flop]
set spares 0
set ties 0
foreach {cluster x_um y_um} $centres {
  set x [expr {$x_um * $microns}]
  set y [expr {$y_um * $microns}]
  set row [expr {$row_height * $microns}]
  set offsets {0 0}
  set cells {}
  set cell_clocks [dict create]
  set cluster_kinds $spare_kinds
  if {[dict exists $clock_flops $cluster]} {
    foreach {clock index} [dict get $clock_flops $cluster] {
      lappend cluster_kinds ${clock}_flop$index $flop_master
      dict set cell_clocks ${spare_prefix}${cluster}_${clock}_flop$index $clock
    }
  }
  foreach {kind master} $cluster_kinds {
    set lane [expr {[llength $cells] % 2}]
    set inst [new_inst $master ${spare_prefix}${cluster}_$kind [expr {$x + [lindex $offsets $lane]}] [expr {$y + $lane * $row}]]
    lset offsets $lane [expr {[lindex $offsets $lane] + [[$inst getMaster] getWidth]}]
    lappend cells $inst
    incr spares
  }

  set high [new_inst $spare_tie_high ${spare_prefix}${cluster}_tiehi [expr {$x - 2 * $microns}] $y]
  set high_net [odb::dbNet_create $block ${spare_prefix}${cluster}_high]
  [$high findITerm L_HI] connect $high_net
  incr ties
  set low_nets {}
  set low_loads $spare_tie_fanout
  # A flop of another clock takes that clock. It joins a chain only where
  # scan serves the clock; otherwise its scan pins are tied as well.
  foreach inst $cells {
    set flop_clock clk
    if {[dict exists $cell_clocks [$inst getName]]} {
      set flop_clock [dict get $cell_clocks [$inst getName]]
    }
    set scanned [expr {$flop_clock in $scan_clock_ports}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$pin in {SCE SCD} && !$scanned} {
        set pin tied
      }
      switch $pin {
        CLK { $iterm connect [expr {$flop_clock eq "clk" ? $clock_net : [pad_core_net $flop_clock]}] }
        SCE { $iterm connect $scan_en_net }
        SCD { }
        RESET_B { $iterm connect $high_net }
        default {
          if {$low_loads == $spare_tie_fanout} {
            set index [llength $low_nets]
            set low [new_inst $spare_tie_low ${spare_prefix}${cluster}_tielo$index \
              [expr {$x - 2 * $microns}] [expr {$y + ($index % 2 == 0 ? 1 : 0) * $row}]]
            set low_net [odb::dbNet_create $block ${spare_prefix}${cluster}_low$index]
            [$low findITerm L_LO] connect $low_net
            lappend low_nets $low_net
            set low_loads 0
            incr ties
          }
          $iterm connect $low_net
          incr low_loads
        }
      }
    }
  }
}
puts "spare cells: $spares in [expr {[llength $centres] / 3}] clusters, $ties tie cells"

# The repairs must neither size nor remove a spare gate, a tie cell or a
# tie net. The flops stay free: the tree builder stops at a flop that may
# not be touched, and their chain nets need hold repair like any other.
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $flop_master} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${spare_prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# metal revision tie cells beside the TAP's registers
set tap_x 0
set tap_y 0
set tap_count 0
foreach inst [$block getInsts] {
  if {![string match $tap_pattern [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set register 0
  foreach pattern $register_patterns {
    if {[string match $pattern $master]} {
      set register 1
    }
  }
  if {$register} {
    set box [$inst getBBox]
    set tap_x [expr {$tap_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set tap_y [expr {$tap_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr tap_count
  }
}
if {$tap_count == 0} {
  error "no TAP register matches $tap_pattern"
}
set tap_x [expr {$tap_x / $tap_count}]
set tap_y [expr {$tap_y / $tap_count}]
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match $revision_pattern [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni [list $spare_tie_low $spare_tie_high]} {
    error "revision cell [$inst getName] is a [[$inst getMaster] getName], not a tie cell"
  }
  $inst setLocation [expr {round($tap_x + $revision_cells * 1.5 * $microns)}] [expr {round($tap_y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_cells
}
puts "revision tie cells: $revision_cells beside $tap_count TAP registers"
if {$revision_cells != $revision_bits} {
  error "$revision_cells revision tie cells match $revision_pattern, not $revision_bits"
}

global_connect
check_supply_pins

save_stage spare_cells
