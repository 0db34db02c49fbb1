source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage eco $env(FUNC_SDC) {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# tdo register and its clock inverter, found from the pads
set tdo_pin [[$block findInst u_pad_jtag_tdo] findITerm c2p]
set register [[[$tdo_pin getNet] getFirstOutput] getInst]
set inverter [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
set root_net [[[$block findInst u_pad_jtag_tck] findITerm p2c] getNet]
set root_buffer NULL
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
puts "tdo register [$register getName], inverter [$inverter getName], root buffer [$root_buffer getName]"

# cells and connections as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set inverter_input [$inverter findITerm A]
set old_leaf [$inverter_input getNet]

global_route -start_incremental
remove_fillers

# jtag_tdo has a tenth of the TCK period after the falling edge, and the pads
# alone take more. The register's inverter leaves the tree and is placed
# beside the root buffer, fed straight from the pad's p2c. The register stays
# by the tdo pad, within reach of its spare cluster. Upsized, it drives the 600 um branch to the
# register alone, so the branch adds no buffer stage. Of sizes 4, 8 and 16,
# and of the root buffer's output as the source, this was the fastest.
$inverter_input disconnect
$inverter_input connect $root_net
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
set root_box [$root_buffer getBBox]
$inverter setOrient [$root_buffer getOrient]
$inverter setLocation [expr {[$root_box xMax] + round(2 * $site_width * $dbu)}] [$root_box yMin]
$inverter setPlacementStatus PLACED

# tree buffers left with no sink go, up to the first that still drives one
set touched {}
set net $old_leaf
while {[llength [$net getITerms]] == 1} {
  set buffer [[$net getFirstOutput] getInst]
  set upper [[$buffer findITerm A] getNet]
  puts "tdo: [$buffer getName] drives nothing now and is removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $upper
}
dict set touched [$net getName] $net

detailed_placement
check_placement

# nets of moved, resized or rewired cells are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "tdo: [dict size $touched] nets to route again: [dict keys $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

fill_rows
global_connect
check_supply_pins
check_placement
detailed_route -output_drc $report_dir/tdo_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/tdo_antennas.rpt

save_stage tdo
