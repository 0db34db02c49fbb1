# kit views
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the sign-off reads the flow platform's LEF views where it has them, so the
# layout uses the same ones: its technology LEF names other via rules
set platform_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}
set lef_files [list \
  $platform_lef/sg13g2_stdcell.lef \
  $platform_lef/sg13g2_io.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set typical_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  if {[file exists $platform_lef/$master.lef]} {
    lappend lef_files $platform_lef/$master.lef
  } else {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
  }
  lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# the kit has no bond pad view, the flow platform has one
set bond_pad bondpad_70x70
lappend lef_files $platform_lef/$bond_pad.lef

# layouts for the GDS, from the same place as the LEF views
set platform_gds $env(FLOW_HOME)/platforms/ihp-sg13g2/gds
set gds_files [list \
  $platform_gds/sg13g2_stdcell.gds \
  $platform_gds/sg13g2_io.gds \
  $platform_gds/$bond_pad.gds]
foreach master $sram_masters {
  if {[file exists $platform_gds/$master.gds]} {
    lappend gds_files $platform_gds/$master.gds
  } else {
    lappend gds_files $kit/sg13g2_sram/gds/$master.gds
  }
}
set gds_layer_map $env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

set thread_count 8

# core size
set target_utilization 0.5326
set growth_after_scan 0.142
if {![info exists core_side]} {
  if {[info exists env(FLOW_CORE_SIZE)]} {
    source $env(FLOW_CORE_SIZE)
  } else {
    source [file join [file dirname [info script]] core_size.tcl]
  }
}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set ring_gap 60.0
set pad_height 180.0
set pad_width 80.0
# bond pads (70 um) and the seal ring clearance (70 um) lie outside the pads
set pad_outer_margin 140.0
set bond_pad_size 70.0
set bond_pad_inset 5.0
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
# tracks on the cell grid, not the LEF pitch
set track_pitch_x 0.48
set track_pitch_y 0.42

# pad ring, west to east on north and south, south to north on east and west;
# signal pads by port, supply pads by instance
set pads_east {
  u_pad_iovdd_e0 dsp_data[0] dsp_data[1] u_pad_vdd_e0 dsp_data[2] dsp_data[3]
  u_pad_iovss_e0 dsp_data[4] dsp_data[5] u_pad_iovdd_e1 dsp_data[6] dsp_strobe
  u_pad_vss_e0 dsp_sync clk dsp_valid u_pad_iovss_e1 dsp_slot
  dsp_data[7] u_pad_iovdd_e2 dsp_data[8] dsp_data[9] dsp_data[10]
  dsp_data[11] u_pad_iovss_e2 dsp_data[12] dsp_data[13]
}
set pads_north {
  u_pad_iovdd_n0 dsp_data[31] dsp_data[30] u_pad_vss_n0 dsp_data[29] dsp_data[28]
  u_pad_iovss_n0 dsp_data[27] dsp_data[26] u_pad_iovdd_n1 dsp_data[25] dsp_data[24]
  u_pad_vdd_n0 dsp_data[23] dsp_data[22] u_pad_iovss_n1 dsp_data[21] dsp_data[20]
  u_pad_iovdd_n2 dsp_data[19] dsp_data[18] u_pad_vss_n1 dsp_data[17] dsp_data[16]
  u_pad_iovss_n2 dsp_data[15] dsp_data[14]
}
set pads_west {
  u_pad_iovdd_w0 u_pad_vdd_w0 u_pad_iovss_w0 host_slot host_ready u_pad_iovdd_w1
  host_valid host_data[0] host_data[1] u_pad_vss_w0 host_data[2] host_data[3]
  u_pad_iovss_w1 host_data[4] host_data[5] u_pad_vdd_w1 host_data[6] host_data[7]
  u_pad_iovdd_w2 u_pad_iovss_w2
}
set pads_south {
  u_pad_iovdd_s0 test_mode scan_en u_pad_vss_s0 rst_n u_pad_iovss_s0
  spi_sck spi_cs_n u_pad_iovdd_s1 spi_mosi spi_miso u_pad_vdd_s0
  jtag_tck u_pad_iovss_s1 jtag_tms jtag_tdi u_pad_vdd_e1 u_pad_iovdd_s2
  jtag_trst_n jtag_tdo u_pad_vss_s1 u_pad_iovss_s2
}

# macros, found by master and by the wrapper path in their instance names
set macro_halo 40.0
set big_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set fifo_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set rs_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set tone_table_pattern {*u_table_bank*}
set interleaver_pattern {*u_interleaver_bank*}
# no pin faces the core's east and west edges, so the macros stand flush
# with them; the north edge keeps a halo as a routing channel to the pads
set macro_side_margin 0.0
set macro_north_margin $macro_halo
# macro edge to macro edge across the channels that hold their logic; the
# two east channels take most of the height, which leaves about 110 um south
# of the macro rows as a channel to the south pads
set tone_channel [expr {2 * $macro_halo + 310.0}]
set interleaver_channel [expr {2 * $macro_halo + 400.0}]
set fifo_channel [expr {2 * $macro_halo + 80.0}]
set rs_channel [expr {2 * $macro_halo + 80.0}]
set west_pair_gap [expr {2 * $macro_halo + 200.0}]
# the 1024 x 64 columns have no pins on their facing edges
set macro_column_gap 5.0

# scan swap
set scan_exclude_pattern {*u_jtag_tap*}
set scan_flop_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set pad_register_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2
}

# power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set pad_join_width 20.0
set mesh_width 4.0
set mesh_pitch 60.0
set mesh_offset 20.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
set rail_width 0.44

# placement
set min_routing_layer Metal1
set max_routing_layer TopMetal2
set clock_routing_layers $min_routing_layer-$max_routing_layer
set signal_wire_layer Metal3
set clock_wire_layer Metal5
set place_density 0.60
set place_seed 1

# scan stitch
set scan_chain_count 8
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set scan_clock_ports {clk spi_sck}
set scan_strip_width 100.0
set scan_enable_buffer sg13g2_buf_4
set buffer_pattern sg13g2_buf_*
set inverter_pattern sg13g2_inv_*
set scan_enable_fanout 8

# clock tree and repair
set clock_ports {clk spi_sck jtag_tck}
set macro_clock_pin A_CLK
set macro_bist_clock_pin A_BIST_CLK
# Liberty's fanout limit of 8 binds the leaves
set cts_cluster_size 8
set cts_max_skew 0.4
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Sink clusters take the smallest buffer. Left to choose, the tree builder
# drove most clusters behind the clock gates with sg13g2_buf_8, which made
# the tree 16,900 um2 against 11,400 um2 in release 1.0.
set cts_sink_buffer sg13g2_buf_2
set setup_margin 0.0
# the srams' hold checks need the margin
set hold_margin 0.1
# jtag_tdo misses its budget by more than any repair can mend, since the
# pads alone take more, and with it in view the repairs judged every other
# path not worth its area; the flow leaves it out, the sign-off times it
set repair_skip_outputs {jtag_tdo}

# routing: global routes leave most of Metal2 to the pin access
set routing_adjustments {Metal2 0.6 Metal3 0.5 Metal4-TopMetal2 0.15}
# margins for the wires that extraction adds over the global routes
set route_cap_margin 35
set route_slew_margin 20
set route_setup_margin 0.3
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_pattern sg13g2_fill_*
set fill_cell_reach 10.0

# routed loads, checked at the sign-off's slow-corner capacitance (11% over
# the nominal extraction) and a few percent more
set eco_cap_scale 1.15
# and the fast corner's hold at its minimum capacitance (12% under nominal)
set eco_fast_cap_scale 0.88
# routed setup margin: release 1.1's worst path inside the core kept 0.96 ns
set eco_setup_margin 1.0
set eco_macro_buffer sg13g2_buf_2

# final timing
set rcx_rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# hand-off: the kit's rule sets for its own corners, whose spread about
# their nominal set scales the capacitance of the slow and fast parasitics
set rcx_kit_folder $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set rcx_kit_rules [dict create \
  min $rcx_kit_folder/ihp-sg13g2.min.magic.rules \
  nom $rcx_kit_folder/ihp-sg13g2.nom.magic.rules \
  max $rcx_kit_folder/ihp-sg13g2.max.magic.rules]
set handoff_rc {slow max typical nom fast min}

# floorplan check
set utilization_range {52.5 53.5}

# spare cells, in clusters found by name: spare_<cluster>_<kind>, with the
# cluster's own tie cells spare_<cluster>_tielo<n> and spare_<cluster>_tiehi
set spare_prefix spare_
set spare_kinds {
  flop  sg13g2_sdfrbpq_1
  inv   sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2  sg13g2_mux2_1
  xnor2 sg13g2_xnor2_1
  buf2  sg13g2_buf_2
  buf8  sg13g2_buf_8
  delay sg13g2_dlygate4sd3_1
  diode sg13g2_antennanp
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# Liberty's fanout limit
set spare_tie_fanout 8
# every register lies within spare_reach of a cluster's centre; the clusters
# are chosen for a smaller radius, which leaves room for legalization
set spare_reach 150.0
set spare_cover_radius 130.0
# clusters assumed for the core size; the cover gave 46 to 51 on the
# placements of release 1.2
set spare_cluster_estimate 49
set register_patterns {sg13g2_*dfrbp* sg13g2_dllrq_*}
# spare flops on other clocks, each clock with the registers whose nearest
# cluster takes them and their count
set spare_clock_flops {}

# metal revision: the IDCODE version field's tie cells, beside the TAP
set revision_pattern {*u_revision*}
set tap_pattern {*u_jtag_tap*}
set revision_bits 4
set revision_reach 50.0

# a variant of the layout sets its own values after these
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) ne ""} {
  source [file join $env(FLOW_VARIANT) settings.tcl]
}
