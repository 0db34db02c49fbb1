# the load on each output pin of the macro and the driver of each input pin,
# at the top, from the top's final netlist and its extraction
set corner $env(PIN_LOAD_CORNER)
foreach lib $env(PIN_LOAD_LIBS) {
  read_liberty $lib
}
read_verilog $env(PIN_LOAD_NETLIST)
link_design olr_chip
read_spef $env(PIN_LOAD_SPEF)
set load_limit $env(PIN_LOAD_LIMIT_FF)
set drivers $env(PIN_LOAD_DRIVERS)

set faults 0
set outputs 0
set inputs 0
set worst_load 0.0
set report [open $env(PIN_LOAD_REPORT) w]
puts $report "pin direction net load_fF driver"
foreach pin [get_pins u_core/*] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set net_name [get_full_name $net]
  if {$direction eq "output"} {
    # the wire and every pin on the net but the macro's own
    sta::redirect_string_begin
    report_net -digits 4 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> total]
        || ![regexp "[string map {[ \\[ ] \\]} $name] output \\(\\S+\\) \[0-9.\]+-(\[0-9.\]+)" $text -> own]} {
      puts "FAIL: the report of $net_name cannot be read"
      incr faults
      continue
    }
    set load [expr {($total - $own) * 1000.0}]
    incr outputs
    if {$load > $worst_load} {
      set worst_load $load
    }
    puts $report [format "%s out %s %.1f -" $name $net_name $load]
    if {$load > $load_limit} {
      puts "FAIL: $name drives [format %.1f $load] fF, over the views' $load_limit fF"
      incr faults
    }
  } elseif {$direction eq "input"} {
    set source ""
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set source [get_property [get_cells -of_objects $driver] ref_name]
    }
    incr inputs
    puts $report "$name in $net_name - $source"
    if {$source ni $drivers} {
      puts "FAIL: $name is driven by '$source', not one of $drivers"
      incr faults
    }
  }
}
close $report
puts [format "%s: %d outputs, largest load %.1f fF (limit %s fF); %d inputs" $corner $outputs $worst_load $load_limit $inputs]
if {$faults > 0} {
  puts "hier_pin_loads: $faults faults"
  exit 1
}
puts "hier_pin_loads: pass"
