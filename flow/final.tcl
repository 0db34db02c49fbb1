source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $env(FINAL_INPUT) $env(FUNC_SDC) {slow fast}
set report_dir $flow_build/reports
file mkdir $report_dir
set block [ord::get_db_block]

# views, written before extraction, which drops the router's patches
save_stage final
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final.pg.v

# the bond pads make the port nets special, and their pad metal would load
# each port with over a picofarad; like the sign-off, leave them out
extract_parasitics -ext_model_file $rcx_rules
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [sta::find_net [$net getName]]
  }
}
write_spef -nets $signal_nets $flow_build/final.spef
read_spef $flow_build/final.spef

# func mode at both corners
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 3 \
    > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3 \
    > $report_dir/final_hold_$corner.rpt
  report_checks -path_delay max -corner $corner -digits 3 -fields {slew capacitance fanout} \
    >> $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -digits 3 -fields {slew capacitance fanout} \
    >> $report_dir/final_hold_$corner.rpt
  report_clock_latency -corner $corner -digits 3 > $report_dir/clock_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

proc corner_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set lines {}
foreach corner {slow fast} {
  lappend lines [format "setup slack %s %.3f ns" $corner [corner_slack $corner max]]
  lappend lines [format "hold slack %s %.3f ns" $corner [corner_slack $corner min]]
}
set summary [open $report_dir/final_summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
