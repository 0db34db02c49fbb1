source [file join [file dirname [info script]] .. flow settings.tcl]

set design $env(CHECK_DESIGN)
set corner $env(CHECK_CORNER)
set report_path $env(CHECK_REPORT)
file mkdir [file dirname $report_path]
set report_lines [list "design $design" "corner $corner"]

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

# report, then fail on any fault
proc finish {check faults} {
  foreach fault $faults {
    note "FAIL: $fault"
  }
  if {[llength $faults] == 0} {
    note "$check: pass"
  } else {
    note "$check: [llength $faults] faults"
  }
  set handle [open $::report_path w]
  puts $handle [join $::report_lines "\n"]
  close $handle
  if {[llength $faults] > 0} {
    exit 1
  }
}

# timing views of the corner, as the flow reads them
if {$corner ni {slow typical fast}} {
  error "unknown corner $corner"
}
foreach library [set ${corner}_libs] {
  read_liberty $library
}

# a DEF is read with the LEF views that the layout was built from
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design
}

read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics where the layout has them, else estimates from placement
set spef ""
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
  set spef $env(CHECK_SPEF)
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  note "parasitics from $spef"
} elseif {$spef ne ""} {
  error "no parasitics $spef"
} else {
  set_wire_rc -signal -layer $signal_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}
