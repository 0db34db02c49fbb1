source [file join [file dirname [info script]] .. flow settings.tcl]
set thread_count 4
source [file join [file dirname [info script]] .. flow common.tcl]

set design $env(SCAN_DESIGN)
set sdc $env(SCAN_SDC)
set output $env(SCAN_OUTPUT)
set reset_port rst_n
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_enable_pin SCE
set scan_data_pin SCD

read_libraries slow
read_db $design
set ::clock_tree_built 1
read_constraints $sdc
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# buffers and the delay cells of hold repair pass a bit unchanged
proc passes {master} {
  return [expr {[string match $::buffer_pattern $master] || [string match sg13g2_dlygate* $master]}]
}

# the net behind an input's pad, or the port's own net where it has no pad
proc pad_core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  set pads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      incr pads
      set core_pin [[$iterm getInst] findITerm p2c]
      if {$core_pin ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  if {$pads == 0} {
    return [$bterm getNet]
  }
  return NULL
}

# port and edge that clock a pin, back through the tree, gates and the input pad
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      foreach bterm [[[$cell findITerm pad] getNet] getBTerms] {
        return [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
      }
      break
    }
    if {[string match $::inverter_pattern $master]} {
      incr inversions
    }
    set next NULL
    foreach pin {CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set next [[$cell findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return {none rise}
}

# scan cells: flops outside the TAP and the lockup latches. Spare flops of
# a clock that no chain serves stay off the chains, as the TAP's flops do.
set scan_masters [dict values $scan_flop_twins]
set off_chain [list $scan_exclude_pattern]
foreach {clock pattern count} $spare_clock_flops {
  if {$clock ni $scan_clock_ports} {
    lappend off_chain ${spare_prefix}*_${clock}_flop*
  }
}
proc off_chain {name} {
  foreach pattern $::off_chain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc scan_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master in $::scan_masters && $pin eq $::scan_data_pin && ![off_chain [$inst getName]]} {
    return flop
  }
  if {$master eq $::lockup_latch && $pin eq "D"} {
    return lockup
  }
  if {[string match sg13g2_IOPadOut* $master] && $pin eq "c2p"} {
    return pad
  }
  return ""
}

# Scan pins and output ports that a net reaches through buffers, delay cells
# and inverters, each with the number of inversions on the way modulo 2.
# Timing repair may split a chain link into an inverter pair that shares a
# functional inverter.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set kind [scan_kind $iterm]
      if {$kind ne ""} {
        lappend found [list $kind $iterm $inverted]
        continue
      }
      set master [master_of $iterm]
      set inverter [string match $::inverter_pattern $master]
      if {$inverter || [passes $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      }
    }
  }
  return $found
}

proc output_port {pad} {
  foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# every scan flop once
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![off_chain [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# chains from each input whose pad reaches a scan input
set chains {}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port [$bterm getName]
  set net [pad_core_net $port]
  if {$net eq "NULL"} {
    continue
  }
  set heads [lsearch -all -inline -index 0 [scan_loads $net] flop]
  if {[llength $heads] == 0} {
    continue
  }
  if {[llength $heads] > 1} {
    lappend faults "$port feeds [llength $heads] scan inputs"
    continue
  }
  set cells {}
  set next [lindex $heads 0]
  set scan_out ""
  while {1} {
    lassign $next kind iterm
    if {$kind eq "port"} {
      set scan_out [$iterm getName]
      break
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$kind eq "pad"} {
      set scan_out [output_port $inst]
      break
    }
    if {$kind eq "lockup"} {
      lassign [clock_source [[$inst findITerm GATE_N] getNet]] clock edge
      lappend cells [list $name lockup $clock]
    } else {
      if {[dict get $scan_flops $name]} {
        lappend faults "$name is reached twice, from $port"
        break
      }
      dict set scan_flops $name 1
      lappend cells [list $name [join [clock_source [[$inst findITerm CLK] getNet]] :]]
    }
    set loads [scan_loads [[$inst findITerm Q] getNet]]
    set links [lsearch -all -inline -index 0 -regexp -not $loads {^(pad|port)$}]
    set pads [lsearch -all -inline -index 0 -regexp $loads {^(pad|port)$}]
    if {[llength $links] > 1} {
      lappend faults "$name feeds [llength $links] scan inputs"
      break
    }
    if {[llength $links] == 1 && [lindex $links 0 2]} {
      lappend faults "$name reaches the next scan input inverted"
      break
    }
    if {[llength $links] == 1} {
      set next [lindex $links 0]
    } elseif {[llength $pads] == 1 && $kind eq "flop" && [lindex $pads 0 2]} {
      lappend faults "$name reaches its scan output inverted"
      break
    } elseif {[llength $pads] == 1 && $kind eq "flop"} {
      set next [lindex $pads 0]
    } else {
      lappend faults "the chain from $port ends at $name, which reaches no scan input and no single output"
      break
    }
  }
  lappend chains [list $port $scan_out $cells]
}

set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing > 0} {
  lappend faults "$missing scan flops are on no chain"
}
if {[llength $chains] == 0} {
  lappend faults "no input reaches a scan input"
}

# shift procedure: case values and clocks of the shift constraints, the
# tester's window at the chain ports, and the scan enable's sense
proc case_value {port} {
  set text [with_output_to_variable report { report_constant [get_ports $port] }]
  if {[regexp {case=([01])} $report -> value]} {
    return $value
  }
  return ""
}

proc enable_sense {net} {
  set senses {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $::scan_enable_pin} {
        dict set senses [expr {$inverted ? 0 : 1}] 1
        continue
      }
      set inverter [string match $::inverter_pattern $master]
      if {$inverter || [passes $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      }
    }
  }
  return [dict keys $senses]
}

set test_mode [case_value $test_mode_port]
if {$test_mode eq ""} {
  lappend faults "$sdc sets no case value on $test_mode_port"
}
set scan_enable [enable_sense [pad_core_net $scan_enable_port]]
if {[llength $scan_enable] != 1} {
  lappend faults "$scan_enable_port reaches the scan enables with senses {$scan_enable}"
}

set shift_clocks {}
foreach chain $chains {
  foreach cell [lindex $chain 2] {
    set clock [lindex [split [lindex $cell 1] :] 0]
    if {[lindex $cell 1] ne "lockup" && $clock ni $shift_clocks} {
      lappend shift_clocks $clock
    }
  }
}
set periods {}
foreach clock $shift_clocks {
  set found [get_clocks -quiet $clock]
  if {[llength $found] == 0} {
    lappend faults "$sdc has no clock $clock"
    continue
  }
  lappend periods [get_property $found period]
}
if {[llength [lsort -unique $periods]] != 1} {
  lappend faults "the shift clocks {$shift_clocks} have periods {$periods}"
}
set period [lindex $periods 0]

set input_early ""
set input_late ""
set strobe ""
if {[llength $chains] > 0} {
  set scan_in [get_ports [lindex $chains 0 0]]
  set scan_out [get_ports [lindex $chains 0 1]]
  set input_early [get_property $scan_in arrival_min_rise]
  set input_late [get_property $scan_in arrival_max_rise]
  set strobe [get_property $scan_out required_max_rise]
}
foreach {name value} [list input_early $input_early input_late $input_late strobe $strobe] {
  if {![string is double -strict $value]} {
    lappend faults "the shift constraints give no $name time at the chain ports"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  error "[llength $faults] faults in the scan chains of $design"
}

# description
set lines {}
lappend lines "# Scan chains of [$block getName], generated by scripts/scan_description.tcl from $design and $sdc."
lappend lines "# Shift: hold $test_mode_port at $test_mode, $scan_enable_port at $scan_enable and $reset_port at 1, and drive\
  [join $shift_clocks { and }] together with a period of [format %.3f $period] ns ([format %.1f [expr {1000.0 / $period}]] MHz)."
lappend lines "# Each shift cycle starts at a rising edge. Scan inputs change between [format %.3f $input_early] and\
  [format %.3f $input_late] ns after it, and the shift constraints require scan outputs to be valid\
  [format %.3f $strobe] ns after it."
set falling_heads 1
foreach chain $chains {
  set cells [lindex $chain 2]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    if {[string match *fall* [lindex $cells $index]] && ![string match *fall* [lindex $cells 0]]} {
      set falling_heads 0
    }
  }
}
if {$falling_heads} {
  lappend lines "# Falling edge flops head their chains and take their bit at the falling edge. A lockup latch passes its\
  bit while its clock is low, so the next domain takes it at the following rising edge."
} else {
  lappend lines "# Falling edge flops take their bit at the falling edge. Where a rising edge flop heads their chain, a lockup\
  latch between them holds the head's bit of the cycle before. A lockup latch passes its bit while its clock is low, so\
  the next domain takes it at the following rising edge."
}
lappend lines "# Cells are listed from the scan input, each with its clock and edge. A lockup latch names its clock, and\
  the domains of a chain count its cells in order."
lappend lines "shift test_mode $test_mode"
lappend lines "shift scan_en $scan_enable"
lappend lines "shift rst_n 1"
lappend lines "shift clocks [join $shift_clocks]"
lappend lines [format "shift period %.3f" $period]
lappend lines [format "shift input %.3f %.3f" $input_early $input_late]
lappend lines [format "shift strobe %.3f" $strobe]
lappend lines "chains [llength $chains]"
set index 0
foreach chain [lsort -dictionary -index 0 $chains] {
  lassign $chain scan_in scan_out cells
  set length [llength [lsearch -all -index 1 -not $cells lockup]]
  set lockups [llength [lsearch -all -index 1 $cells lockup]]
  set runs {}
  foreach cell $cells {
    set kind [lindex $cell 1]
    if {[lindex $runs end-1] eq $kind} {
      lset runs end [expr {[lindex $runs end] + 1}]
    } else {
      lappend runs $kind 1
    }
  }
  set domains [lmap {kind count} $runs {string cat $kind = $count}]
  lappend lines "chain $index scan_in $scan_in scan_out $scan_out length $length lockups $lockups domains [join $domains ,]"
  foreach cell $cells {
    lappend lines "  [join $cell { }]"
  }
  incr index
}
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
foreach line [lsearch -all -inline $lines "chain *"] {
  puts $line
}
