source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage spare_cells
set block [ord::get_db_block]
set db [ord::get_db]

# core side net of a pad, found from its port
proc pad_core_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
      foreach pin {p2c c2p} {
        set core_pin [$pad findITerm $pin]
        if {$core_pin ne "NULL"} {
          return [$core_pin getNet]
        }
      }
    }
  }
  # a macro has no pads: the port's own net, or its input buffer's output
  if {[llength $::pads_east] == 0} {
    set iterms [[$bterm getNet] getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match $::buffer_pattern [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
    return [$bterm getNet]
  }
  error "port $port_name reaches no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port and edge of a flop, through buffers, inverters, gates and the input pad
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none rise]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      # a macro's clock port drives its tree without a pad
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
      return [list none rise]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
      foreach bterm [[[$cell findITerm pad] getNet] getBTerms] {
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        return [list [$bterm getName] $edge]
      }
      return [list none rise]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return [list "logic at [$cell getName]" rise]
    }
    set net $next
  }
  return [list none rise]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain and edge
set scan_masters [dict values $scan_flop_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude_pattern $name]} {
    continue
  }
  lassign [clock_source $inst] port edge
  if {$port ni $scan_clock_ports && [string match ${spare_prefix}*_${port}_flop* $name]} {
    continue
  }
  if {$port ni $scan_clock_ports} {
    error "flop $name is clocked from $port, which no scan chain serves"
  }
  lassign [inst_center $inst] x y
  dict set flops $name [list $port $edge $x $y]
}

# chain i shifts in at host_data[i] and ends at the flop that drives dsp_data[i]
set scan_ins {}
set chain_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_ins [pad_core_net "host_data\[$chain\]"]
  set net [pad_core_net "dsp_data\[$chain\]"]
  set end NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[dict exists $flops [$cell getName]]} {
      set end [$cell getName]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$end eq "NULL"} {
    error "dsp_data\[$chain\] is driven by no scan flop"
  }
  if {[lrange [dict get $flops $end] 0 1] ne {clk rise}} {
    error "chain end $end is not a rising edge flop of clk"
  }
  lappend chain_ends $end
}
set free $flops
foreach end $chain_ends {
  dict unset free $end
}

# lengths equal within one flop
set total [dict size $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# falling edge flops open a chain, one domain a chain, so that they capture
# half a cycle before the rising edge flops behind them
set falling {}
foreach name [dict keys $free] {
  lassign [dict get $free $name] port edge
  if {$edge eq "fall"} {
    dict lappend falling $port $name
  }
}
if {[dict size $falling] > $scan_chain_count} {
  error "more clock domains with falling edge flops than chains"
}
set members {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend members {}
}
set chain 0
foreach port [lsort [dict keys $falling]] {
  set names [dict get $falling $port]
  if {[llength $names] >= [lindex $lengths $chain]} {
    error "too many falling edge flops of $port for one chain"
  }
  lset members $chain $names
  foreach name $names {
    dict unset free $name
  }
  incr chain
}

# the rest in bands from south to north, each band shifting west to east
set by_height {}
dict for {name record} $free {
  lappend by_height [list $name [lindex $record 3] [lindex $record 2]]
}
set by_height [lsort -real -index 1 [lsort -real -index 2 $by_height]]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set room [expr {[lindex $lengths $chain] - 1 - [llength [lindex $members $chain]]}]
  foreach entry [lrange $by_height $start [expr {$start + $room - 1}]] {
    lset members $chain [concat [lindex $members $chain] [list [lindex $entry 0]]]
  }
  incr start $room
}

# order inside a segment: strips across the band, snaking up and down
proc snake {names flops strip_width} {
  set keyed {}
  foreach name $names {
    lassign [dict get $flops $name] port edge x y
    set strip [expr {int($x / $strip_width)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $name $strip $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set strip_width [expr {round($scan_strip_width * [$block getDbUnitsPerMicron])}]

set tie_high_master [$db findMaster $tie_high]
set lockup_master [$db findMaster $lockup_latch]
set lockups 0

proc flop_output {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc place_near {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $flow_build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  # falling edge flops, then rising edge flops of the other domain, then those of the chain end
  set end [lindex $chain_ends $chain]
  set end_port [lindex [dict get $flops $end] 0]
  set segments {{} {} {}}
  foreach name [lindex $members $chain] {
    lassign [dict get $flops $name] port edge
    set segment [expr {$edge eq "fall" ? 0 : ($port ne $end_port ? 1 : 2)}]
    lset segments $segment [concat [lindex $segments $segment] [list $name]]
  }
  set order {}
  foreach segment $segments {
    lappend order {*}[snake $segment $flops $strip_width]
  }
  # Where the scan input has no time to reach a falling edge flop, a rising
  # edge flop heads the chain, and a lockup latch leads to the falling ones.
  set falling_count [llength [lindex $segments 0]]
  if {[info exists scan_rising_head] && $scan_rising_head && $falling_count > 0 && [llength $order] > $falling_count} {
    set head [lindex $order $falling_count]
    set order [linsert [lreplace $order $falling_count $falling_count] 0 $head]
  }
  lappend order $end

  set previous_net [lindex $scan_ins $chain]
  set previous_domain ""
  set previous_inst NULL
  set cells {}
  foreach name $order {
    set inst [$block findInst $name]
    set domain [lrange [dict get $flops $name] 0 1]
    set crossing [expr {[lindex $previous_domain 0] ne [lindex $domain 0]}]
    if {[lindex $previous_domain 1] eq "rise" && ([lindex $domain 1] eq "fall" || $crossing)} {
      # lockup latch on the launching clock, open while it is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_high_master "scan_lockup_tie_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      place_near $latch $previous_inst
      place_near $tie $previous_inst
      lappend cells "[$latch getName] lockup"
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    lappend cells "$name [join $domain :]"
    set previous_net [flop_output $inst]
    set previous_domain $domain
    set previous_inst $inst
  }
  set length [llength [lsearch -all -inline -not $cells "* lockup"]]
  puts $report "chain $chain scan_in host_data\[$chain\] scan_out dsp_data\[$chain\] length $length"
  foreach cell $cells {
    puts $report "  $cell"
  }
  puts "chain $chain: $length flops"
}
close $report
puts "lockup latches: $lockups"

# scan_en tree, built anew by place: the placer's repair chained it 30 buffers deep
proc tree_loads {net buffers_name {inverted 0}} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [string match $::buffer_pattern $master]
    set inverter [string match $::inverter_pattern $master]
    if {($buffer || $inverter) && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[tree_loads [$output getNet] buffers [expr {$inverted ^ $inverter}]]
        }
      }
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

set scan_en_net [pad_core_net scan_en]
set old_buffers {}
set loads [tree_loads $scan_en_net old_buffers]
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $scan_en_net && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

set buffer_master [$db findMaster $scan_enable_buffer]
set items {}
foreach iterm $loads {
  lassign [inst_center [$iterm getInst]] x y
  lappend items [list $iterm $x $y]
}
set tree_buffers 0
set levels 0
while {[llength $items] > $scan_enable_fanout} {
  set next {}
  foreach group [split_groups $items $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$tree_buffers"]
    set net [odb::dbNet_create $block "scan_en_tree_$tree_buffers"]
    [$buffer findITerm X] connect $net
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set items $next
  incr levels
}
foreach item $items {
  [lindex $item 0] connect $scan_en_net
}
puts "scan_en tree: [llength $loads] enable pins, $tree_buffers buffers in $levels levels, [llength $old_buffers] placer buffers removed"

global_connect
check_supply_pins

save_stage scan_stitch
