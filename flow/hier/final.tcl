source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
load_stage route
set report_dir $flow_build/reports
file mkdir $report_dir
set block [ord::get_db_block]

check_placement
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# views, written before extraction, which drops the router's patches
save_stage final
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final.pg.v

# port nets end on the bond pads as special nets, left out as in the sign-off
extract_parasitics -ext_model_file $rcx_rules
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [sta::find_net [$net getName]]
  }
}
write_spef -nets $signal_nets $flow_build/final.spef
