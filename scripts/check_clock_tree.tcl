source [file join [file dirname [info script]] check_corner.tcl]

set clock_port clk
set insertion_limit 3.5
if {[info exists env(CHECK_INSERTION_LIMIT)] && $env(CHECK_INSERTION_LIMIT) ne ""} {
  set insertion_limit $env(CHECK_INSERTION_LIMIT)
}
set skew_limit 0.8
# the chip's tree starts behind its input pad, a hard macro's at its pin
set clock_root pad
if {[info exists env(CHECK_CLOCK_ROOT)] && $env(CHECK_CLOCK_ROOT) ne ""} {
  set clock_root $env(CHECK_CLOCK_ROOT)
}
if {$clock_root ni {pad port}} {
  error "unknown clock root $clock_root"
}
set faults {}

# sinks: register and macro clock pins of clk
set sinks {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
note "sinks of $clock_port: [dict size $sinks] register and macro clock pins"

# tree cells between the root and the sinks
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set port_net [[$block findBTerm $clock_port] getNet]
set root_net NULL
if {$clock_root eq "port"} {
  set root_net $port_net
} else {
  foreach iterm [$port_net getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
      set root_net [$output getNet]
    }
  }
}
set delay_pattern sg13g2_dlygate*
set tree_cells 0
set gates 0
set direct 0
if {$root_net eq "NULL" && $clock_root eq "port"} {
  lappend faults "port $clock_port is on no net"
} elseif {$root_net eq "NULL"} {
  lappend faults "port $clock_port reaches no input pad"
} else {
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set buffer [expr {[string match $buffer_pattern $master] || [string match $inverter_pattern $master] ||
        [string match $delay_pattern $master]}]
      set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
      if {!$buffer && !$gate} {
        if {$net eq $root_net} {
          incr direct
        }
        continue
      }
      if {$buffer} {
        incr tree_cells
      } else {
        incr gates
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$clock_root eq "port"} {
    note [format "port at %.3f ns" [get_property [get_ports $clock_port] arrival_max_rise]]
  } else {
    set pad_pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==output"]
    note [format "pad output at %.3f ns" [get_property [lindex $pad_pin 0] arrival_max_rise]]
  }
  note "clock network: $tree_cells buffers, inverters and delay cells, $gates clock gates, $direct pins on the $clock_root's own net"
  if {$tree_cells == 0} {
    lappend faults "no clock tree is built on $clock_port: no buffer lies between the $clock_root and its sinks"
  }
}

# latency of the edge that leaves the root at time 0, whichever way it arrives
set late_worst -1e9
set late_best 1e9
set early_best 1e9
set unclocked 0
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set early_rise [get_property $pin arrival_min_rise]
  set early_fall [get_property $pin arrival_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
    incr unclocked
    continue
  }
  set late [expr {min($rise, $fall)}]
  set early [expr {min($early_rise, $early_fall)}]
  if {$late > $late_worst} {
    set late_worst $late
    set latest $name
  }
  if {$late < $late_best} {
    set late_best $late
    set earliest $name
  }
  set early_best [expr {min($early_best, $early)}]
}
if {$unclocked > 0} {
  lappend faults "$unclocked sinks get no arrival from $clock_port"
}
if {[dict size $sinks] == $unclocked} {
  lappend faults "no sink of $clock_port is timed"
  finish check_clock_tree $faults
  return
}

# skew is the spread of late arrivals, so that the derate alone adds none
set skew [expr {$late_worst - $late_best}]
note [format "insertion %.3f ns at %s (limit %.1f ns)" $late_worst $latest $insertion_limit]
note [format "earliest %.3f ns at %s, %.3f ns with the early derate" $late_best $earliest $early_best]
note [format "skew %.3f ns (limit %.1f ns), %.3f ns from the early to the late derate" \
  $skew $skew_limit [expr {$late_worst - $early_best}]]
if {$late_worst > $insertion_limit} {
  lappend faults [format "insertion %.3f ns exceeds %.1f ns" $late_worst $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.3f ns exceeds %.1f ns" $skew $skew_limit]
}

finish check_clock_tree $faults
