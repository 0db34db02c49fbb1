# the hard macro: read after the chip's settings, whose values it replaces

# outline: pins and the grid's edge between the core and the die
set die_margin 15.0
set pads_east {}
set pads_north {}
set pads_west {}
set pads_south {}

# pins by interface, on the sides of the chip's pads; DSP data bits 0 to 13
# east and 14 to 31 north, as the chip's pads stand
set pins_east {clk dsp_strobe dsp_sync dsp_valid dsp_slot dsp_data[0] dsp_data[1] dsp_data[2]
  dsp_data[3] dsp_data[4] dsp_data[5] dsp_data[6] dsp_data[7] dsp_data[8] dsp_data[9]
  dsp_data[10] dsp_data[11] dsp_data[12] dsp_data[13]}
set pins_north {dsp_data[14] dsp_data[15] dsp_data[16] dsp_data[17] dsp_data[18] dsp_data[19]
  dsp_data[20] dsp_data[21] dsp_data[22] dsp_data[23] dsp_data[24] dsp_data[25] dsp_data[26]
  dsp_data[27] dsp_data[28] dsp_data[29] dsp_data[30] dsp_data[31]}
set pins_west {host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5]
  host_data[6] host_data[7] host_valid host_ready host_slot}
set pins_south {rst_n test_mode scan_en spi_sck spi_cs_n spi_mosi spi_miso
  jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
# no pin where a macro stands within this of the core edge, nor within this
# of its ends, which keeps pins off the macros' halos
set pin_macro_clearance 40.0
set pin_corner_clearance 40.0

# power grid: Metal1 rails, Metal5 straps over the srams and TopMetal1
# stripes over the whole macro, which are its supply pins
set mesh_width 4.0
set mesh_pitch 60.0
set mesh_offset 20.0
# the host's TopMetal2 straps that cross the stripes, one net every
# host_strap_pitch, the other net half a pitch further
set host_strap_width 10.0
set host_strap_pitch 120.0
set host_strap_offset 30.0
# rows in a strip narrower than the stripes' pitch between halos are removed
set row_strip_min_width $mesh_pitch

# TopMetal2 is the host's, and its straps and fill load any wire on
# TopMetal1 below them, so the clocks keep to Metal5 and below. Signals may
# use TopMetal1 only in a corridor above the north pins, widened by the
# margin, down to the halo below the tone tables: their nets must cross the
# tone tables, over which Metal5 runs east to west. Everywhere else routing
# blockages between the supply stripes close TopMetal1, and every other net
# goes round the SRAM rows through the west channel.
set max_routing_layer TopMetal1
set clock_routing_layers Metal1-Metal5
set routing_adjustments {Metal2 0.6 Metal3 0.5 Metal4-TopMetal1 0.15}
set top_layer_corridor_pins $pins_north
set top_layer_corridor_margin 40.0

# The DSP pins stand beside the tone channel, between the two upper rows of
# SRAMs on the east edge, where the DSP interface sits: from the interleaver
# channel's span their nets would go round the middle row. clk may go
# anywhere on the east side.
set pins_tone_channel {dsp_strobe dsp_sync dsp_valid dsp_slot dsp_data[0] dsp_data[1] dsp_data[2]
  dsp_data[3] dsp_data[4] dsp_data[5] dsp_data[6] dsp_data[7] dsp_data[8] dsp_data[9]
  dsp_data[10] dsp_data[11] dsp_data[12] dsp_data[13]}

# fill on Metal1 to TopMetal1, Activ and GatPoly, clear of the die's edge.
# Metal3 to Metal5 fill a closer raster (1 um gaps against 1.2 um, 0.9 um
# across Metal3), because more of the macro lies under SRAMs, which draw less
# of them than the fill: the chip's raster left Metal3 at 35.9% against the
# 35% floor, and with the signals off TopMetal1 the 1 um raster left Metal3 and
# Metal5 at 36.0%, under the point of margin.
set fill_edge_margin 1.0
set fill_pitch {Metal3 6.0 2.9 Metal4 6.0 3.0 Metal5 6.0 3.0}
# fill cells removed far from logic left two facing NWells 0.96 um apart
# corner to corner (NW.b): rows are filled on where they end this close
set nwell_gap_reach 2.0

# spare flops on the SPI and TAP clocks, in the clusters nearest the SPI
# slave's and the TAP's registers
set spare_clock_flops {
  spi_sck  u_spi_slave.* 2
  jtag_tck u_jtag_tap.*  2
}

# scan: the host keeps 60% of the shift period for the scan inputs, more than
# the half period before a falling edge flop
set scan_rising_head 1

# the SPI slave in the south band, beside its pins, west of the middle
set spi_region_pattern {u_spi_slave.*}
set spi_region_x0 520.0
set spi_region_width 400.0
set spi_region_height 110.0

# In shift the tester drives spi_sck with clk, and scan_en and rst_n count
# from clk's mean arrival; delay cells at the spi_sck root bring its falling
# edge registers' clock nearer that arrival.
set clock_root_delays {spi_sck 3}
set clock_delay_cell sg13g2_dlygate4sd3_1

# The hand-off's timing views take the sign-off's cell libraries, the flow
# platform's, whose tables differ from the kit's newer ones that the layout
# is repaired with. The SRAMs and pads keep the kit's.
set platform_lib $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach corner {slow typical fast} name {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  set libs [set ${corner}_libs]
  if {![string match */sg13g2_stdcell_* [lindex $libs 0]]} {
    error "the first $corner library is not the standard cells'"
  }
  set handoff_${corner}_libs [lreplace $libs 0 0 $platform_lib/sg13g2_stdcell_$name.lib]
}

# Each timing view moves the tables of the arcs that it answers for by this
# much towards pessimism, which covers the interpolation between the tables'
# points: unguarded early views came up to 0.7 ps optimistic at 200 fF.
set handoff_view_guard 0.002

# hold slack that the shift round after routing aims for at its misses
set shift_eco_hold_margin 0.05
# buffer for a weak driver that has no stronger twin
set shift_eco_buffer sg13g2_buf_4

# the margin holds no signal wire but each pin's entry, this wide either
# side of the pin; pins stand far enough apart that the entries stay apart
set pin_entry_window 3.0
set pin_min_distance 10.0
set margin_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
