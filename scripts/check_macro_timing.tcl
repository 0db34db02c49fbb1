source [file join [file dirname [info script]] .. flow settings.tcl]
set thread_count 4
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set mode_sdc $env(CHECK_SDC)
set design $env(CHECK_DESIGN)
set spef $env(CHECK_SPEF)
set model $env(CHECK_MODEL)
set kind $env(CHECK_KIND)
set abstract $env(CHECK_LEF)
set report_path $env(CHECK_REPORT)
# Figures are judged to the picosecond, so a view may be 0.5 ps optimistic.
# Its pessimism is bounded by the late wire delays of the port nets that its
# arcs count on one side and leave out on the other, 46 ps for dsp_strobe and
# 6 ps for clk at the slow corner, plus 9 ps of table interpolation.
set rounding 0.0005
set tolerance 0.065

file mkdir [file dirname $report_path]
set report_lines [list "model $model" "view $kind" "design $design" "mode $mode ($mode_sdc)" "corner $corner"]
set faults {}

# the figures that each view kind answers for, and the sign of a difference
# (view minus layout) that is pessimistic
set judged [dict create late {setup 1 latest 1} early {hold 1 earliest -1}]

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {} {
  foreach fault $::faults {
    note "FAIL: $fault"
  }
  if {[llength $::faults] == 0} {
    note "check_macro_timing: pass"
  } else {
    note "check_macro_timing: [llength $::faults] faults"
  }
  set stream [open $::report_path w]
  puts $stream [join $::report_lines "\n"]
  close $stream
  if {[llength $::faults] > 0} {
    exit 1
  }
}

foreach file [list $design $model $abstract $mode_sdc $spef] {
  if {![file exists $file]} {
    lappend faults "$file does not exist"
  }
}
if {![dict exists $handoff_rc $corner]} {
  lappend faults "no corner named $corner"
}
if {![dict exists $judged $kind]} {
  lappend faults "no view kind named $kind"
}
if {[llength $faults] > 0} {
  finish
}

# names of the ports among a command's objects
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[string match *_p_Port $object]} {
      lappend names [get_full_name $object]
    }
  }
  return $names
}

# The mode's constraints as the model writer takes them, with the board's
# driving cells and loads on both sides, so that the model's slew and load
# tables are read where the host will use them. The writer leaves out
# exceptions that name -to or -through. Its setup and hold arcs hold the
# mode's derates and its delay arcs do not, so the derates are set on the
# model too, where they reach its delay arcs alone. Uncertainty is the
# integrator's, and zero port delays are set below.
set model_settings {}
proc keep_for_model {command args} {
  if {$command eq "set_timing_derate"} {
    if {[string is double -strict [lindex $args end]]} {
      lappend ::model_settings [list $command $args {}]
    }
  } else {
    set names [port_names [lindex $args end]]
    if {[llength $names] > 0} {
      lappend ::model_settings [list $command [lrange $args 0 end-1] $names]
    }
  }
  uplevel 1 [list mode_$command {*}$args]
}
proc drop {args} {}
proc drop_narrowed {command args} {
  if {[lsearch -regexp $args {^-(rise_|fall_)?(to|through)$}] >= 0} {
    return
  }
  uplevel 1 [list mode_$command {*}$args]
}
set kept {set_case_analysis set_driving_cell set_load set_timing_derate}
set dropped {set_input_delay set_output_delay set_clock_uncertainty}
set narrowed {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command [concat $kept $dropped $narrowed] {
  rename $command mode_$command
}
foreach command $kept {
  interp alias {} $command {} keep_for_model $command
}
foreach command $dropped {
  interp alias {} $command {} drop
}
foreach command $narrowed {
  interp alias {} $command {} drop_narrowed $command
}

read_handoff_libraries $corner
read_db $design
set ::clock_tree_built 1
set status [catch {read_constraints $mode_sdc} message]
foreach command [concat $kept $dropped $narrowed] {
  interp alias {} $command {}
  rename mode_$command $command
}
if {$status} {
  lappend faults "$mode_sdc could not be read: $message"
  finish
}
read_spef $spef
note "parasitics from $spef"

# clocks and ports of the layout
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  set waveform [lmap edge [$clock waveform] {format %.6f [expr {$edge * 1e9}]}]
  if {![$clock is_propagated]} {
    lappend faults "clock [get_name $clock] is not propagated in $mode_sdc"
  }
  lappend clocks [list [get_name $clock] [get_property $clock period] $waveform $sources]
  lappend clock_ports {*}$sources
}
set inputs {}
set outputs {}
set bits [dict create]
set directions [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$direction eq "input" && $name ni $clock_ports} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
  set base [regsub {\[\d+\]$} $name ""]
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base $direction
}
if {[llength $faults] > 0} {
  finish
}

# Setup and hold times at each input against each clock that captures it,
# and the clock-to-output times of each output for each launching edge, from
# zero port delays. The times count from the clock edge at the driving
# cell's input, so they hold the insertion into the layout.
proc worst {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

proc port_figures {} {
  set figures [dict create]
  foreach clock $::clocks {
    lassign $clock name period waveform
    set_input_delay 0 -clock $name [get_ports $::inputs]
    set_output_delay 0 -clock $name [get_ports $::outputs]
    foreach port $::inputs {
      foreach {kind delay} {setup max hold min} {
        set end [worst -from [get_ports $port] -to [get_clocks $name] -path_delay $delay]
        if {$end eq ""} {
          continue
        }
        set edge [expr {[$end target_clk_time] * 1e9}]
        set slack [expr {[$end slack] * 1e9}]
        set value [expr {$kind eq "setup" ? $edge - $slack : -$slack - $edge}]
        dict set figures [list $port $kind $name] $value
      }
    }
    foreach port $::outputs {
      foreach {option edge} [list -rise_from [lindex $waveform 0] -fall_from [lindex $waveform 1]] {
        foreach {kind delay} {latest max earliest min} {
          set end [worst $option [get_clocks $name] -to [get_ports $port] -path_delay $delay]
          if {$end eq ""} {
            continue
          }
          set value [expr {[get_property $end arrival] - $edge}]
          dict set figures [list $port $kind "$name [string range $option 1 4]"] $value
        }
      }
    }
  }
  return $figures
}

set layout_figures [port_figures]

# the model in a wrapper of its own, with the same ports
set cell [[ord::get_db_block] getName]
set wrapper [file join [file dirname $report_path] model_${mode}_$corner.v]
set ports {}
set lines {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set sorted [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
  }
  lappend ports "  $direction $range$base"
  lappend lines ".$base\($base\)"
}
set stream [open $wrapper w]
puts $stream "module model_wrapper (\n[join $ports ",\n"]\n);\n  $cell u_model ([join $lines {, }]);\nendmodule"
close $stream

read_liberty $model
read_lef $abstract
read_verilog $wrapper
link_design model_wrapper
foreach clock $clocks {
  lassign $clock name period waveform sources
  create_clock -name $name -period $period -waveform $waveform [get_ports $sources]
}
set_propagated_clock [all_clocks]
foreach setting $model_settings {
  lassign $setting command arguments names
  if {[llength $names] > 0} {
    $command {*}$arguments [get_ports $names]
  } else {
    $command {*}$arguments
  }
}
set model_figures [port_figures]

# compare the figures of the view's kind, one-sided
set signs [dict get $judged $kind]
proc kept {figures} {
  dict filter $figures script {key value} {dict exists $::signs [lindex $key 1]}
}
set layout_figures [kept $layout_figures]
set model_figures [kept $model_figures]
note [format "%-16s %-9s %-14s %10s %10s %11s" "port" "figure" "clock" "layout" "view" "pessimism"]
set compared 0
set worst [dict create pessimism {} optimism {}]
foreach key [lsort -dictionary -unique [concat [dict keys $layout_figures] [dict keys $model_figures]]] {
  lassign $key port figure clock
  if {![dict exists $model_figures $key]} {
    lappend faults "the view has no $figure time of $port for $clock, the layout [format %.3f [dict get $layout_figures $key]] ns"
    continue
  }
  if {![dict exists $layout_figures $key]} {
    lappend faults "the view has a $figure time of $port for $clock, [format %.3f [dict get $model_figures $key]] ns, the layout none"
    continue
  }
  set ours [dict get $layout_figures $key]
  set theirs [dict get $model_figures $key]
  set pessimism [expr {[dict get $signs $figure] * ($theirs - $ours)}]
  note [format "%-16s %-9s %-14s %10.4f %10.4f %+11.4f" $port $figure $clock $ours $theirs $pessimism]
  incr compared
  foreach side {pessimism optimism} value [list $pessimism [expr {-$pessimism}]] {
    set previous [dict get $worst $side]
    if {$previous eq "" || $value > [lindex $previous 0]} {
      dict set worst $side [list $value "$port $figure $clock"]
    }
  }
  if {-$pessimism > $rounding} {
    lappend faults [format "%s %s time for %s: the view gives %.4f ns, the layout %.4f ns, %.4f ns optimistic (limit %.4f)" \
      $port $figure $clock $theirs $ours [expr {-$pessimism}] $rounding]
  } elseif {$pessimism > $tolerance} {
    lappend faults [format "%s %s time for %s: the view gives %.4f ns, the layout %.4f ns, %.4f ns pessimistic (limit %.4f)" \
      $port $figure $clock $theirs $ours $pessimism $tolerance]
  }
}
note "figures compared: $compared, [join [dict keys $signs] { and }] of the $kind view, rounding [format %.4f $rounding] ns, tolerance [format %.4f $tolerance] ns"
if {$compared == 0} {
  lappend faults "no figure to compare"
} else {
  dict for {side entry} $worst {
    lassign $entry value where
    note [format "largest %s: %+.4f ns (%s)" $side $value $where]
  }
}

# supply of the corner
proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
set libs [set ${corner}_libs]
set text [file_text $model]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [file_text [lindex $libs 0]] -> expected]} {
  lappend faults "[lindex $libs 0] gives no nominal voltage"
} elseif {![regexp {voltage_map\("VDD", ([0-9.]+)\)} $text -> voltage]} {
  lappend faults "the model gives no voltage for VDD"
} else {
  note [format "%-42s %10.2f %10.2f" "VDD (V), corner libraries and model" $expected $voltage]
  if {abs($voltage - $expected) > 0.005} {
    lappend faults [format "the model gives VDD %.2f V, the corner %.2f V" $voltage $expected]
  }
}
finish
