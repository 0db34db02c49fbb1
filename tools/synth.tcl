lassign $argv rtl_list sdc_file out_dir
file mkdir $out_dir

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# slow corner views, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# wire estimates from the process
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

set_thread_count 8

# pads, scan flops and lockup latches are placed by hand or by the scan step
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dllr* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# sources, relative to the checkout or else to the list
set list_dir [file dirname [file normalize $rtl_list]]
set sources {}
set handle [open $rtl_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $handle
read_rtl -top olr_chip {*}$sources

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize
report_results

write_netlist -flat -paths $out_dir/olr_chip.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
