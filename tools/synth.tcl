lassign $argv rtl_list sdc_file out_dir
set top olr_chip
if {[info exists env(SYNTH_TOP)] && $env(SYNTH_TOP) ne ""} {
  set top $env(SYNTH_TOP)
}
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
read_rtl -top $top {*}$sources

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# the sign-off helper for port budgets at the mean clock arrival
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the IDCODE version's tie cells stay, and each of their nets feeds only the
# capture logic, so that a metal change of one bit moves no other constant
set revision_cells [get_cells -hierarchical -filter "full_name =~ *u_revision/* && ref_name =~ sg13g2_tie*"]
if {[llength $revision_cells] != 4} {
  error "expected the four tie cells of u_revision, found [llength $revision_cells]"
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects $revision_cells]

synthesize
report_results

write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
