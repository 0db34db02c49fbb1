source [file join [file dirname [info script]] .. flow settings.tcl]

set run $env(POWER_RUN)
set output_path $env(SLEW_OUTPUT)

# the same views, parasitics and port loads as the power run
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $run/layout/final.def
set spef [glob $run/parasitics/typ_*.spef]
read_spef $spef
source $run/power/ports.sdc

# the power run defines no clock, so these are the slews it used
set handle [open $output_path w]
puts $handle "instance\tpin\trise_ns\tfall_ns"
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */GATE_N]] {
  set instance [string map {\\ {}} [get_full_name [get_property $pin instance]]]
  puts $handle "$instance\t[get_property $pin lib_pin_name]\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}
close $handle
