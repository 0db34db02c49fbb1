source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage detail_place "" {slow fast}
set block [ord::get_db_block]

set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

# the macros' BIST clock pins leave the tree's sinks and join the A_CLK leaf
# net afterwards, so that both pins of a macro hang on exactly one leaf net
set bist_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set bist_pin [$inst findITerm $macro_bist_clock_pin]
  set clock_pin [$inst findITerm $macro_clock_pin]
  if {[$bist_pin getNet] ne [$clock_pin getNet]} {
    error "[$inst getName]: $macro_bist_clock_pin and $macro_clock_pin are on different nets before the tree"
  }
  $bist_pin disconnect
  lappend bist_clock_pins $bist_pin $clock_pin
}

set cts_tool_options {}
if {[info exists env(CTS_HOOK)]} {
  source $env(CTS_HOOK)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_sink_buffer \
  {*}$cts_tool_options

foreach {bist_pin clock_pin} $bist_clock_pins {
  $bist_pin connect [$clock_pin getNet]
}

# a clock with few sinks can be left without a tree; give its root net one buffer
foreach clock_port $clock_ports {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm p2c] getNet]
    }
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "clock $clock_port has no tree; buffering [$net getName]"
    insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
  }
}

# a clock's insertion brought nearer another's, where a mode times them
# together
if {[info exists clock_root_delays]} {
  foreach {clock_port count} $clock_root_delays {
    for {set index 0} {$index < $count} {incr index} {
      set net [[$block findBTerm $clock_port] getNet]
      insert_buffer -buffer_cell $clock_delay_cell -net [$net getName] \
        -buffer_name ${clock_port}_delay_$index -net_name ${clock_port}_delayed_$index
    }
  }
}

global_connect
detailed_placement
check_placement

# timing with propagated clocks from here on
set ::clock_tree_built 1
read_constraints $env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before_hold}] cells"

detailed_placement
check_placement
check_macros

global_connect
check_supply_pins

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

save_stage cts
