source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# core side of the scan_en pad
set scan_en_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
# a macro has no pads: its scan_en port drives the flops
if {$scan_en_net eq "NULL" && [llength $pads_east] == 0} {
  set scan_en_net [[$block findBTerm scan_en] getNet]
}
if {$scan_en_net eq "NULL"} {
  error "scan_en reaches no input pad"
}

# Registers that drive an output pad take the stronger twin: their load is
# the wire across the channel to the pad ring, and in release 1.1 the slot
# outputs kept the least setup margin of the chip.
set pad_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm c2p] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pad_registers [[$iterm getInst] getName] 1
    }
  }
}
# a macro's output ports take the host's load straight from their registers
foreach bterm [$block getBTerms] {
  if {[llength $pads_east] > 0 || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pad_registers [[$iterm getInst] getName] 1
    }
  }
}

# each flop outside the TAP becomes its scan twin, same name and nets
set swapped 0
set stronger 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude_pattern $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_twins $master_name]]
  if {[dict exists $pad_registers $name] && [dict exists $pad_register_twins $master_name]} {
    set twin [$db findMaster [dict get $pad_register_twins $master_name]]
    incr stronger
  }
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan flops: $swapped swapped, $stronger of them driving output pads with the stronger twin, $kept left in the TAP"

global_connect
check_supply_pins

save_stage scan_swap
