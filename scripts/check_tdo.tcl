source [file join [file dirname [info script]] check_load.tcl]

set valid_limit 12.0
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

set delay [expr {$tdo_arrival - $tck_fall}]
note [format "jtag_tdo valid %.3f ns after the falling edge of jtag_tck at the pins (limit %.1f ns)" $delay $valid_limit]
note [format "%.3f ns after the ideal edge, before the board's driver" [expr {$tdo_arrival - $tck_edge}]]
if {$delay > $valid_limit} {
  lappend faults [format "jtag_tdo is valid %.3f ns after the falling edge, beyond %.1f ns" $delay $valid_limit]
}

finish check_tdo $faults
