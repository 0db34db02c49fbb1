source [file join [file dirname [info script]] check_load.tcl]

set valid_limit 12.0
if {[info exists env(CHECK_TDO_LIMIT)] && $env(CHECK_TDO_LIMIT) ne ""} {
  set valid_limit $env(CHECK_TDO_LIMIT)
}
# the chip counts from the edge at its pins, a hard macro from the edge at its
# registers' mean arrival, where the host's share of the period begins
set reference pins
if {[info exists env(CHECK_TDO_FROM)] && $env(CHECK_TDO_FROM) ne ""} {
  set reference $env(CHECK_TDO_FROM)
}
if {$reference ni {pins registers}} {
  error "unknown reference $reference"
}
set faults {}

# the falling edge of jtag_tck as it crosses the pin, after the board's driver
set tck_pin [get_pins -of_objects [get_nets -of_objects [get_ports jtag_tck]] -filter "direction==input"]
set tck_fall [get_property [lindex $tck_pin 0] arrival_max_fall]
set tck_edge [get_property [get_ports jtag_tck] arrival_max_fall]

set ends [find_timing_paths -fall_from [get_clocks jtag_tck] -to [get_ports jtag_tdo] -path_delay max -group_path_count 1]
if {[llength $ends] == 0 || ![string is double -strict $tck_fall]} {
  lappend faults "no timed path from the falling edge of jtag_tck to jtag_tdo"
  finish check_tdo $faults
  return
}
set path [lindex $ends 0]
set tdo_arrival [get_property $path arrival]
note "path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
foreach point [get_property $path points] {
  note [format "  %9.3f ns  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
}

if {$reference eq "pins"} {
  set delay [expr {$tdo_arrival - $tck_fall}]
  note [format "jtag_tdo valid %.3f ns after the falling edge of jtag_tck at the pins (limit %.1f ns)" $delay $valid_limit]
  note [format "%.3f ns after the ideal edge, before the board's driver" [expr {$tdo_arrival - $tck_edge}]]
} else {
  # Only registers of the rising edge count, because at their clock pins the
  # falling edge arrives as a fall. Each stands midway between early and late.
  set sinks [all_registers -rise_clock [get_clocks jtag_tck] -edge_triggered -clock_pins]
  set arrivals {}
  foreach pin $sinks {
    set early [get_property $pin arrival_min_fall]
    set late [get_property $pin arrival_max_fall]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    } else {
      lappend faults "no falling edge of jtag_tck at [get_full_name $pin]"
    }
  }
  if {[llength $arrivals] == 0} {
    lappend faults "no register clocked by the rising edge of jtag_tck"
    finish check_tdo $faults
    return
  }
  set register_fall [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set delay [expr {$tdo_arrival - $register_fall}]
  note [format "falling edge of jtag_tck at %.3f ns at the pin, %.3f ns at the mean of %d registers" \
    $tck_fall $register_fall [llength $arrivals]]
  note [format "jtag_tdo valid %.3f ns after the falling edge of jtag_tck at the registers (limit %.1f ns)" \
    $delay $valid_limit]
  note [format "%.3f ns after the edge at the pin" [expr {$tdo_arrival - $tck_fall}]]
}

if {$delay > $valid_limit} {
  lappend faults [format "jtag_tdo is valid %.3f ns after the falling edge, beyond %.1f ns" $delay $valid_limit]
}

finish check_tdo $faults
