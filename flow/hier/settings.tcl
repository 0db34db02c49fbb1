# the chip on the hard macro: read after the chip's settings, whose pad ring,
# pad lists and core ring it keeps

# the macro of release 1.5, from its hand-off
set macro_master olr_core
set macro_instance u_core
set macro_handoff [file normalize build/macro/handoff]
set macro_views [file normalize build/hier/views]
# CI, which makes no hand-off, gives an abstract and views of its own
if {[info exists env(HIER_MACRO_LEF)] && $env(HIER_MACRO_LEF) ne ""} {
  lappend lef_files [file normalize $env(HIER_MACRO_LEF)]
} else {
  lappend lef_files $macro_handoff/olr_core.lef
}
if {[info exists env(HIER_MACRO_VIEWS)] && $env(HIER_MACRO_VIEWS) ne ""} {
  set macro_views [file normalize $env(HIER_MACRO_VIEWS)]
}
lappend gds_files $macro_handoff/olr_core.gds
# one timing view a corner, the worst of the macro's five modes
lappend slow_libs $macro_views/olr_core_slow.lib
lappend typical_libs $macro_views/olr_core_typical.lib
lappend fast_libs $macro_views/olr_core_fast.lib

# outline: the macro centred in a square core, with rows around it for the
# pin delay cells and buffers; the halo keeps the top's cells clear of the
# macro's fill, which comes within 1 um of its edge
set clearance_rows 3
set macro_halo 2.0

# power grid: the chip's core ring, Metal1 rails in the clearance rows, and
# TopMetal2 straps across the core at the positions of the macro's
# integration notes (Power hookup), the power net first
set host_strap_width 10.0
set host_strap_pitch 120.0
set host_strap_offset 30.0
set host_strap_first POWER

# routing: signals keep to Metal2 to Metal5 and leave the top metals to the grid
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}

# fill: the macro carries its own on every layer but TopMetal2, which is
# the top's to fill at the raster that the macro was timed under
set fill_block_pattern olr_core
set fill_block_open_layers TopMetal2
# the top's fill cells are named apart from the macro's, which the GDS merge
# would otherwise join by name
set fill_cell_prefix olr_chip_fill_

# pin delay cells: a chain of delay cells on each input that the chip lets
# change at its clock's edge, ahead of a buffer of the drive that the
# macro's views assume; sized in the plan (Chip on the hard macro, Hold at
# the macro's pins) against each path's setup room
set pin_delay_cell sg13g2_dlygate4sd3_1
set pin_driver_cell sg13g2_buf_2
set pin_delay_cells {
  spi_mosi 4
  spi_cs_n 3
  rst_n 3
  scan_en 2
  jtag_tms 1
  jtag_tdi 1
  jtag_trst_n 1
}
# outputs whose pad lies farther than this from the macro's pin get a
# buffer at the pin, so that the macro drives no more than its views assume
set output_buffer_cell sg13g2_buf_4
set output_buffer_reach 600.0
