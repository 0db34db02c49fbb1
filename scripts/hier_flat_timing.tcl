set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set mode_sdc $env(FLAT_SDC)
set top_netlist $env(FLAT_TOP_NETLIST)
set top_spef $env(FLAT_TOP_SPEF)
set output $env(FLAT_OUT)
# the macro as its final netlist and SPEF (flat), or as one Liberty view
set macro_netlist [expr {[info exists env(FLAT_MACRO_NETLIST)] ? $env(FLAT_MACRO_NETLIST) : ""}]
set macro_spef [expr {[info exists env(FLAT_MACRO_SPEF)] ? $env(FLAT_MACRO_SPEF) : ""}]
set macro_view [expr {[info exists env(FLAT_MACRO_VIEW)] ? $env(FLAT_MACRO_VIEW) : ""}]
set signoff_procs /opt/signoff/sdc.tcl

file mkdir $output
set result [open $output/result.tsv w]
set faults 0

proc emit {args} {
  puts $::result [join $args \t]
}

proc fault {text} {
  emit fault $text
  puts "FAIL: $text"
  incr ::faults
}

proc finish {} {
  emit end $::faults
  close $::result
  puts "hier_flat_timing $::mode $::corner: [expr {$::faults ? "$::faults faults" : "done"}]"
  exit [expr {$::faults > 0}]
}

# corners as the sign-off names them, which its cell views share
set signoff_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set pad_suffix [dict get {slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# The sign-off times the standard cells with the flow platform's views, not
# the kit's, and the SRAMs with the kit's (its copy of the 1024x64 view mends
# a unit and is then the kit's own).
set libraries [list \
  $platform/lib/sg13g2_stdcell_$signoff_corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib \
  flow/views/bondpad_70x70.lib]
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

# inputs
set inputs [concat $libraries [list $top_netlist $mode_sdc $signoff_procs]]
if {$macro_view eq ""} {
  lappend inputs $macro_netlist $macro_spef
} else {
  lappend inputs $macro_view
}
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    fault "missing input: '$file'"
  }
}
if {$faults} {
  finish
}
emit input mode $mode
emit input corner $signoff_corner
emit input top_netlist $top_netlist
emit input top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]
if {$macro_view eq ""} {
  emit input macro_netlist $macro_netlist
  emit input macro_spef $macro_spef
} else {
  emit input macro_view $macro_view
}

# link both levels
foreach lib $libraries {
  read_liberty $lib
}
if {$macro_view ne ""} {
  read_liberty $macro_view
}
read_verilog $top_netlist
if {$macro_view eq ""} {
  read_verilog $macro_netlist
}
link_design olr_chip
set core [get_cells u_core]
if {[llength $core] != 1} {
  fault "the linked chip has no instance u_core"
  finish
}
set core_master [get_property $core ref_name]
if {$core_master ne "olr_core"} {
  fault "u_core is a $core_master, not olr_core"
}

# a cell without a view may only stand apart, like the pad ring's fillers
set blind {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      lappend blind [get_full_name $instance]
      break
    }
  }
}
if {[llength $blind] > 0} {
  fault "[llength $blind] connected cells have no timing view, first: [lindex $blind 0]"
}

# constraints by mode, as the sign-off's timing session reads them: its
# own SDC procedures first, then the SDC from the project root with the mode's names
source $signoff_procs
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $signoff_corner
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE $mode
set env(SIGNOFF_CORNER) $signoff_corner
set env(SIGNOFF_ROLE) $corner
set env(SIGNOFF_MODE) $mode

# Every query must match, as in the flow's read_constraints. The wrapper
# calls the real query without {*}, because the timer's warning reads each
# caller's command as a list.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set misses {}
foreach query $queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [eval [linsert $args 0 ::loose_QUERY]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::misses "QUERY $args"
    }
    return $found
  }]
}
set sdc_error ""
if {[catch {uplevel #0 [list source $mode_sdc]} message]} {
  set sdc_error $message
  puts $::errorInfo
}
foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
if {$sdc_error ne ""} {
  fault "constraints stopped: $sdc_error"
}
foreach miss $misses {
  fault "constraint matches nothing: $miss"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics of each level, the top's first. The timer adds the macro's
# part of a net that crosses its boundary to the network of the top's net,
# while reading the top's SPEF starts that network afresh, so the other order
# would drop the macro's wire from every boundary net.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fault "read_spef $args: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0} {
    set first [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]
    fault "[lindex $args end] does not match the netlist: $warnings warnings, first: $first"
  }
}
if {$top_spef ne ""} {
  read_parasitics $top_spef
}
if {$macro_view eq ""} {
  read_parasitics -path u_core $macro_spef
}
report_parasitic_annotation -report_unannotated > $output/parasitics.rpt

# A driver with loads and no extracted wire is a net that the SPEF lacks.
# Ports, pads and floating spare outputs carry none by design.
if {$top_spef ne ""} {
  set stream [open $output/parasitics.rpt]
  set bare {}
  foreach line [lrange [split [read $stream] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string first / $name] < 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  close $stream
  if {[llength $bare] > 0} {
    fault "[llength $bare] loaded drivers have no parasitics, first: [lindex $bare 0]"
  }
}

# every endpoint that the sign-off times must be constrained
check_setup -verbose > $output/check_setup.rpt
set stream [open $output/check_setup.rpt]
set lines [split [string trim [read $stream]] \n]
close $stream
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  fault "check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
}

# worst slack of each check
set_cmd_units -time ns -capacitance fF
set worst [dict create]
set counts [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    set slack [expr {[$end slack] * 1e9}]
    dict incr counts $role
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
  }
}
dict for {role slack} $worst {
  emit worst $role [format %.4f $slack] [dict get $counts $role]
}
foreach {side file} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $output/$file.rpt
}
set async_pins [all_registers -async_pins]
if {[llength $async_pins] > 0} {
  report_checks -path_delay max -group_path_count 3 -digits 4 -to $async_pins > $output/recovery.rpt
  report_checks -path_delay min -group_path_count 3 -digits 4 -to $async_pins > $output/removal.rpt
}

# worst path from or to each signal port by capture clock, for the
# comparison with the macro's view
file delete $output/failing_ports.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst_by_clock [dict create]
    foreach end [sta::find_timing_paths -path_delay $side $key $port -group_path_count 10000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      set label [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $worst_by_clock $label] || $slack < [lindex [dict get $worst_by_clock $label] 0]} {
        dict set worst_by_clock $label [list $slack [string map {" " _} [$end check_role]]]
      }
    }
    set failing 0
    dict for {label found} $worst_by_clock {
      lassign $found slack role
      emit port $name $direction $side $label $role [format %.4f $slack]
      if {$slack < 0} {
        set failing 1
      }
    }
    if {$failing} {
      report_checks -path_delay $side $key $port -format full_clock_expanded -digits 4 >> $output/failing_ports.rpt
    }
  }
}

# clock arrival at each pin, the latest and earliest over the edges of one
# clock that make the pin rise
proc arrival {pin clock side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# register and SRAM clock pins that each clock reaches
set sram_clock_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name {A_CLK A_BIST_CLK} {
    lappend sram_clock_pins {*}[get_pins -quiet [get_full_name $cell]/$name]
  }
}
emit sram_clock_pins [llength $sram_clock_pins]
foreach clock [all_clocks] {
  set label [get_full_name $clock]
  set sinks [dict create]
  foreach pin [concat [all_registers -clock $clock -clock_pins] $sram_clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set reached 0
  dict for {name pin} $sinks {
    set late [arrival $pin $label max]
    set early [arrival $pin $label min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    emit sink $label $name [format %.4f $early] [format %.4f $late]
    incr reached
  }
  emit sinks $label $reached
  # A hierarchical pin is no timing node, so the clock counts at the macro's
  # pin where it reaches the first cells behind it. That charges the host with
  # the macro's own wire from its pin to those cells.
  foreach port {clk spi_sck jtag_tck} {
    set early ""
    set late ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_core/$port]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set pin_late [arrival $pin $label max]
      set pin_early [arrival $pin $label min]
      if {$pin_late eq "" || $pin_early eq ""} {
        continue
      }
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
    }
    if {$late ne ""} {
      emit macro_pin $label u_core/$port [format %.4f $early] [format %.4f $late]
    }
  }
}

finish
