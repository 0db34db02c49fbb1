source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

load_stage scan_swap

set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, and TopMetal1 stripes from edge to edge as the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# srams: Metal5 straps across their Metal4 supply pins, up to the stripes
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer TopMetal1]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

save_stage pdn
