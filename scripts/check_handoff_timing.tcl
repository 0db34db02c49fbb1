source [file join [file dirname [info script]] .. flow settings.tcl]
set thread_count 4
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $env(CHECK_CORNER)
set design $env(CHECK_DESIGN)
set spef $env(CHECK_SPEF)
set model $env(CHECK_MODEL)
set abstract $env(CHECK_LEF)
set mode_sdc $env(CHECK_SDC)
set report_path $env(CHECK_REPORT)
set clock_port clk
set output_port $env(CHECK_OUTPUT)
set input_port $env(CHECK_INPUT)
set tolerance 0.05
set board_load 10.0
# the figures count from the clock edge, so any period serves
set period 9.435

file mkdir [file dirname $report_path]
set report_lines [list "model $model" "design $design" "corner $corner"]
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
    note "check_handoff_timing: pass"
  } else {
    note "check_handoff_timing: [llength $::faults] faults"
  }
  set stream [open $::report_path w]
  puts $stream [join $::report_lines "\n"]
  close $stream
  if {[llength $::faults] > 0} {
    exit 1
  }
}

foreach file [list $design $model $abstract $mode_sdc] {
  if {![file exists $file]} {
    lappend faults "$file does not exist"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  lappend faults "$spef does not exist"
}
if {![dict exists $handoff_rc $corner]} {
  lappend faults "no corner named $corner"
}
if {[llength $faults] > 0} {
  finish
}

# derates of the mode that the model was written from, with the files it sources
proc derate_lines {sdc} {
  set lines {}
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {[string match "set_timing_derate *" $line]} {
      lappend lines $line
    } elseif {[regexp {^source\s+(\S+)$} $line -> sourced]} {
      lappend lines {*}[derate_lines $sourced]
    }
  }
  close $stream
  return $lines
}
set derates [derate_lines $mode_sdc]

# the same constraints on both: an ideal edge at the pins, the board's load,
# the mode's derates and no uncertainty, so that only the arcs differ
proc constrain {} {
  create_clock -name clk -period $::period [get_ports $::clock_port]
  set_propagated_clock [all_clocks]
  set_load $::board_load [get_ports $::output_port]
  set_input_delay 0.0 -clock clk [get_ports $::input_port]
  set_output_delay 0.0 -clock clk [get_ports $::output_port]
  foreach line $::derates {
    eval $line
  }
  foreach port {test_mode scan_en} {
    if {[llength [get_ports -quiet $port]] > 0} {
      set_case_analysis 0 [get_ports $port]
    }
  }
}

# output arrival after the clk edge, and the setup and hold times that the
# input needs at the clk edge
proc port_figures {} {
  set figures [dict create]
  foreach {name delay} {output_max max output_min min} {
    set paths [find_timing_paths -to [get_ports $::output_port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] > 0} {
      dict set figures $name [get_property [lindex $paths 0] arrival]
    }
  }
  set paths [find_timing_paths -from [get_ports $::input_port] -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    dict set figures input_setup [expr {$::period - [get_property [lindex $paths 0] slack]}]
  }
  set paths [find_timing_paths -from [get_ports $::input_port] -path_delay min -group_path_count 1]
  if {[llength $paths] > 0} {
    dict set figures input_hold [expr {-[get_property [lindex $paths 0] slack]}]
  }
  return $figures
}

# full chip from its layout and the corner's parasitics
read_libraries $corner
read_liberty [file join [file dirname [info script]] .. flow views bondpad_70x70.lib]
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design
}
constrain
if {$spef ne ""} {
  read_spef $spef
  note "parasitics from $spef"
} else {
  note "no parasitics"
}
set chip [port_figures]

# the same ports on the model, in a wrapper of its own
set widths [dict create]
foreach port [list $clock_port $input_port $output_port] {
  set base [regsub {\[\d+\]$} $port ""]
  if {$base eq $port} {
    dict set widths $base 0
  } else {
    dict set widths $base [llength [get_ports $base\[*\]]]
  }
}
set wrapper [file join [file dirname $report_path] handoff_model_$corner.v]
set declarations {}
set connections {}
dict for {base width} $widths {
  set direction [expr {$base eq [regsub {\[\d+\]$} $output_port ""] ? "output" : "input"}]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$base"
  lappend connections ".$base\($base\)"
}
set stream [open $wrapper w]
puts $stream "module handoff_model (\n[join $declarations ",\n"]\n);\n  olr_chip u_model ([join $connections {, }]);\nendmodule"
close $stream

# the model's instance needs the abstract to link
read_liberty $model
read_lef $abstract
read_verilog $wrapper
link_design handoff_model
constrain
set view [port_figures]

# compare
set labels {
  output_max "clk to $output_port, latest arrival"
  output_min "clk to $output_port, earliest arrival"
  input_setup "$input_port setup to clk"
  input_hold "$input_port hold to clk"
}
note [format "%-40s %10s %10s %10s" "figure (ns)" "full chip" "model" "difference"]
foreach {name label} [subst $labels] {
  if {![dict exists $chip $name]} {
    lappend faults "the full chip has no path for $label"
    continue
  }
  if {![dict exists $view $name]} {
    lappend faults "the model has no arc for $label"
    continue
  }
  set difference [expr {[dict get $view $name] - [dict get $chip $name]}]
  note [format "%-40s %10.3f %10.3f %+10.3f" $label [dict get $chip $name] [dict get $view $name] $difference]
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: the model gives %.3f ns, the full chip %.3f ns, %.3f ns apart (limit %.3f)" \
      $label [dict get $view $name] [dict get $chip $name] [expr {abs($difference)}] $tolerance]
  }
}

# supplies: the core's and the pads' own voltage of the corner
proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
set libs [set ${corner}_libs]
set expected [dict create]
if {[regexp {nom_voltage\s*:\s*([0-9.]+)} [file_text [lindex $libs 0]] -> voltage]} {
  dict set expected VDD $voltage
}
if {[regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [file_text [lsearch -inline $libs *sg13g2_io_*]] -> voltage]} {
  dict set expected IOVDD $voltage
}
set text [file_text $model]
foreach supply {VDD IOVDD} {
  if {![dict exists $expected $supply]} {
    lappend faults "the libraries of $corner give no voltage for $supply"
    continue
  }
  if {![regexp "voltage_map\\(\"$supply\", (\[0-9.\]+)\\)" $text -> voltage]} {
    lappend faults "the model gives no voltage for $supply"
    continue
  }
  note [format "%-40s %10.2f %10.2f" "$supply (V), corner libraries and model" [dict get $expected $supply] $voltage]
  if {abs($voltage - [dict get $expected $supply]) > 0.005} {
    lappend faults [format "the model gives %s %.2f V, the corner %.2f V" $supply $voltage [dict get $expected $supply]]
  }
}
finish
