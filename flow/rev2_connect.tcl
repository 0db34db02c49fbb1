source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Revision 2 on the release 1.2 database: spare gates and flops are wired
# into the controller, two revision tie cells swap nets, and every net whose
# pins change loses its wiring for the route stage. No cell is added,
# removed, sized or moved.
read_libraries {slow fast}
read_db $env(ECO_BASE_DB)
read_constraints $env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_build/reports
file mkdir $report_dir

# Existing nets that the change joins. clear_n is 0 while a CLEAR opcode
# byte is taken; its nand4 driver already carries 750 um of wire, so the
# loads beside the REJECT registers take its buffered copy clear_near.
set ra u_core.u_ra_ctrl
array set joined [list \
  swaps0      $ra.swaps\[0\] \
  clear_n     $ra._1014_ \
  clear_near  net1455 \
  address0    $ra._0745_ \
  read7_old   $ra._0904_ \
  write_idle  $ra._0193_ \
  reject_n    $ra._0901_]
foreach {key name} [array get joined] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name ($key) is not in the database"
  }
}

# spares of the hand-off list: name kind master cluster x y orientation
set spares {}
set handle [open $env(SPARE_LIST)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name kind master cluster x y
  if {$kind in {tielo tiehi revision}} {
    continue
  }
  lappend spares [list $name $kind $cluster $x $y]
}
close $handle
puts "spare list: [llength $spares] spares"

# spares whose pins the held wiring of an earlier route attempt covered
set used {}
set blocked_list $flow_build/rev2_blocked_spares.txt
if {[file exists $blocked_list]} {
  set handle [open $blocked_list]
  foreach name [split [string trim [read $handle]] "\n"] {
    puts "spare $name is skipped: its pins are blocked"
    dict set used $name {blocked blocked}
  }
  close $handle
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# pins of a net, tie cells and the given instance left out
proc net_points {name {skip ""}} {
  set points {}
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    lappend points [pin_centre $iterm]
  }
  return $points
}

# The unused spare of a kind with the least wire to the nets that it joins,
# each counted to its nearest pin, so that a long net pulls no more than a
# short one.
proc take_spare {label kind anchor_nets} {
  set best ""
  foreach spare $::spares {
    lassign $spare name spare_kind cluster x y
    if {$spare_kind ne $kind || [dict exists $::used $name]} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "spare $name of the list is not in the database"
    }
    set cost 0.0
    set reached 0
    foreach net $anchor_nets {
      set nearest ""
      foreach point [net_points $net $inst] {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne ""} {
        set cost [expr {$cost + $nearest}]
        incr reached
      }
    }
    if {$reached == 0} {
      error "$label joins no net with a placed pin"
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $name $cost $reached]
    }
  }
  if {$best eq ""} {
    error "no unused $kind spare left for $label"
  }
  lassign $best name cost reached
  dict set ::used $name [list $label $kind]
  puts [format "%-16s %-6s %s, %.1f um to the nearest pins of %d nets" $label $kind $name $cost $reached]
  return [$::block findInst $name]
}

# move one pin to a net; the net it leaves and the one it joins are rerouted
# Spares, their tie nets and the revision cells are kept from every repair
# as dont_touch, which also refuses a new connection: it is lifted for the
# edit and set again afterwards.
proc join_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [net_of $name]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# the first cell above a net that is no buffer, inverter or delay cell
proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Reset net of the nearest register on the same reset tree as the
# reference register, whose reset driver has a free load.
proc free_reset_net {flop reference} {
  set root [tree_root [[$reference findITerm RESET_B] getNet]]
  if {$root eq ""} {
    error "no reset tree above [$reference getName]"
  }
  set origin [pin_centre [$flop findITerm CLK]]
  set best ""
  foreach inst [$::block getInsts] {
    if {$inst eq $flop || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set net [$reset getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [$driver getName]] || $loads >= $::max_reset_fanout} {
      continue
    }
    set point [pin_centre $reset]
    set distance [expr {hypot([lindex $point 0] - [lindex $origin 0], [lindex $point 1] - [lindex $origin 1])}]
    if {$best ne "" && $distance >= [lindex $best 1]} {
      continue
    }
    if {[tree_root $net] ne $root} {
      continue
    }
    set best [list [$net getName] $distance $loads [$inst getName]]
  }
  if {$best eq ""} {
    error "no reset net below $root has a free load"
  }
  lassign $best name distance loads neighbour
  puts [format "  reset from %s (%d loads, below %s) of %s, %.1f um away" $name $loads $root $neighbour $distance]
  return $name
}
# the Liberty fanout limit
set max_reset_fanout 8

# swap seen, a copy of the SWAPS count's bit 0
set counter [[[$block findNet $joined(swaps0)] getFirstOutput] getInst]
set seen [take_spare swap_seen flop [list $joined(swaps0)]]
set seen_q [[[$seen findITerm Q] getNet] getName]
join_pin $seen D $joined(swaps0)
join_pin $seen RESET_B [free_reset_net $seen $counter]

# swap taken: set while bit 0 and its copy differ, held until a CLEAR
set compare [take_spare swap_compare xnor2 [list $joined(swaps0) $seen_q]]
join_pin $compare A $joined(swaps0)
join_pin $compare B $seen_q
join_pin $compare Y rev2_swap_set_n

set taken [take_spare swap_taken flop [list rev2_swap_set_n $joined(clear_n) $joined(address0)]]
set taken_q [[[$taken findITerm Q] getNet] getName]
join_pin $taken RESET_B [free_reset_net $taken $counter]

set hold [take_spare swap_hold nand2 [list $taken_q $joined(clear_n)]]
join_pin $hold A $taken_q
join_pin $hold B $joined(clear_n)
join_pin $hold Y rev2_swap_hold_n

set next [take_spare swap_next nand2 [list rev2_swap_set_n rev2_swap_hold_n $taken_q]]
join_pin $next A rev2_swap_set_n
join_pin $next B rev2_swap_hold_n
join_pin $next Y rev2_swap_taken_d
join_pin $taken D rev2_swap_taken_d

# STATE bit 7 into the read mux's bit 7, beside its other terms
set read_term [take_spare state_bit7 aoi21 [list $joined(address0) $taken_q $joined(read7_old)]]
join_pin $read_term A1 $joined(address0)
join_pin $read_term A2 $taken_q
join_pin $read_term B1 $joined(read7_old)
join_pin $read_term Y rev2_read7_n
join_pin [$block findInst $ra._1947_] A1 rev2_read7
set read_out [take_spare state_bit7_out inv [list rev2_read7_n rev2_read7]]
join_pin $read_out A rev2_read7_n
join_pin $read_out Y rev2_read7

# REJECT reason: the hold term of each bit sees no write and no CLEAR
foreach gate {_2020_ _2023_ _2026_ _2029_} {
  join_pin [$block findInst $ra.$gate] A rev2_reject_hold
}
set reason_hold [take_spare reject_reason mux2 [list $joined(write_idle) $joined(clear_near) rev2_reject_hold]]
join_pin $reason_hold S $joined(write_idle)
join_pin $reason_hold A1 $joined(clear_near)
join_pin $reason_hold X rev2_reject_hold

# REJECT bit 7: the held value is cleared by CLEAR
join_pin [$block findInst $ra._2165_] B1 rev2_reject_flag_hold_n
set flag_hold [take_spare reject_flag mux2 [list $joined(reject_n) $joined(clear_near) rev2_reject_flag_hold_n]]
set cluster [lindex [split [$flag_hold getName] _] 1]
join_pin $flag_hold S $joined(clear_near)
join_pin $flag_hold A1 $joined(reject_n)
join_pin $flag_hold A0 ${spare_prefix}${cluster}_high
join_pin $flag_hold X rev2_reject_flag_hold_n

# IDCODE version 2: the tie-high cell takes bit 29's net, a tie-low bit 28's
set tap u_core.u_jtag_tap
join_pin [$block findInst $tap.u_revision.u_bit_28] L_HI $tap.version\[29\]
join_pin [$block findInst $tap.u_revision.u_bit_29] L_LO $tap.version\[28\]

# A tie cell left without loads keeps its net, since the frozen check
# counts a cell with no pin joined as removed.
foreach net $touched {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    puts "tie cell [$tie getName] has no load left"
  }
}

# the changed nets lose their wiring; the route stage routes them alone
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $flow_build/rev2_nets.txt w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle
puts "changed nets: [llength $touched]"

# used spares and the nets of their pins, for the spare check and hand-off
set handle [open $flow_build/rev2_spares.txt w]
dict for {name entry} $used {
  lassign $entry label kind
  if {$label eq "blocked"} {
    continue
  }
  set pins {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
  }
  puts $handle "# $label"
  puts $handle "$name $kind [join $pins { }]"
}
close $handle

check_supply_pins
save_stage rev2_connect
