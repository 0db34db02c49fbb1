source [file join [file dirname [info script]] .. flow settings.tcl]
set thread_count 4
source [file join [file dirname [info script]] .. flow common.tcl]

set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set mode_sdc $env(TIMING_SDC)
set design $env(TIMING_DESIGN)
set spef $env(TIMING_SPEF)
set report_path $env(TIMING_REPORT)
set paths_listed 3

file mkdir [file dirname $report_path]
set report_lines [list "design $design" "mode $mode ($mode_sdc)" "corner $corner" "parasitics $spef"]
set faults {}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc finish {} {
  foreach fault $::faults {
    note "FAIL: $fault"
  }
  if {[llength $::faults] == 0} {
    note "host_metal_timing: pass"
  } else {
    note "host_metal_timing: [llength $::faults] faults"
  }
  set stream [open $::report_path w]
  puts $stream [join $::report_lines "\n"]
  close $stream
  if {[llength $::faults] > 0} {
    exit 1
  }
}

foreach file [list $design $mode_sdc $spef] {
  if {![file exists $file]} {
    lappend faults "$file does not exist"
  }
}
if {![dict exists $handoff_rc $corner]} {
  lappend faults "no corner named $corner"
}
if {[llength $faults] > 0} {
  finish
}

# The port delays count from the mean clock arrival, which the constraints
# take when they are read, so the parasitics come first. They are read again
# after the constraints, because the timer takes a port load set after the
# parasitics only when they are read anew.
read_libraries $corner
read_db $design
read_spef $spef
set ::clock_tree_built 1
if {[catch {read_constraints $mode_sdc} message]} {
  lappend faults "$mode_sdc could not be read: $message"
  finish
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend faults "clock [get_name $clock] is not propagated in $mode_sdc"
  }
}
read_spef $spef

# Every constrained end, worst first. Setup counts recovery, output and gating
# ends with the register ends, and hold counts removal likewise.
proc kind {end side} {
  if {[$end is_output_delay]} {
    return "output_$side"
  }
  if {[$end is_gated_clock]} {
    return "gating_$side"
  }
  set role [string map {" " _} [$end check_role]]
  if {$role eq ""} {
    return "other_$side"
  }
  return $role
}

foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend faults "no constrained $side end"
    continue
  }
  set worst [dict create]
  foreach end $ends {
    set kind [kind $end $side]
    if {![dict exists $worst $kind]} {
      dict set worst $kind $end
    }
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e9}]
  note [format "%s slack %.4f ns, %s to %s (%s), %d ends" $side $slack [get_full_name [$end startpoint]] \
    [get_full_name [$end endpoint]] [kind $end $side] [llength $ends]]
  dict for {kind end} $worst {
    note [format "  %-20s %10.4f ns  %s to %s" $kind [expr {[$end slack] * 1e9}] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  if {$slack < 0} {
    lappend faults [format "%s slack %.4f ns in %s at %s" $side $slack $mode $corner]
  }
  set paths [file rootname $report_path]_$side.rpt
  report_checks -path_delay $delay -group_path_count $paths_listed -sort_by_slack -fields {slew cap fanout} -digits 4 > $paths
}

# The Liberty limits are reported beside the slack, in the timer's units,
# but the check judges the slack alone.
note [format "max slew slack %.4f ns, %d violations" [sta::max_slew_check_slack] [sta::max_slew_violation_count]]
note [format "max capacitance slack %.4f pF, %d violations" [sta::max_capacitance_check_slack] \
  [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $report_path]_limits.rpt
finish
