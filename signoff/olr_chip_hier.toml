include = "signoff/olr_chip_hier.limits.toml"
design = "build/hier/design.json"
patience = 4

# revision 2's chip with u_core as the hard macro of release 1.5
[files]
synth = "build/hier/synth/olr_chip.v"
def = "build/hier/flow/final.def"
gds = "build/hier/flow/final.gds"

# pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The hand-off's views are per mode and corner, and the sign-off takes one
# view a corner in every mode, so each is merged from the five modes by make
# hier_views: setup from the late views, hold from the early, delays the
# largest late. The macro's own sign-off must pass on this GDS and RTL, and
# its drc and lvs there stand for its GDS here. No netlist is named, since
# that key takes a SPICE netlist and would make the macro a cell of its own
# rather than a hardened block.
[[macro]]
name = "olr_core"
lef = "build/macro/handoff/olr_core.lef"
gds = "build/macro/handoff/olr_core.gds"
lib = { slow = "build/hier/views/olr_core_slow.lib", typical = "build/hier/views/olr_core_typical.lib", fast = "build/hier/views/olr_core_fast.lib" }
report = "build/signoff/olr_core/report.json"
# The gate-level runs take the macro's final netlist in its place, and the
# RTL runs its RTL. From a random start the RTL's reset branches never act:
# the bench holds jtag_trst_n low from time 0 and gives spi_sck no edge
# before rst_n rises, and an RTL flop resets only on an edge, while the
# sign-off gives a netlist's flops their reset level at power-on.
model = ["$macro_netlist"]

# the SRAMs inside the macro; their models wrap the kit's behavioural core
# with a stuck cell that the bench plants through olr_tb_pkg, so that MBIST
# can be seen to fail a macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

# pads and their bond pads; the pads come first, since the bond pad's LEF
# names their site, and the pads' Liberty is named for each corner so that
# no other supply voltage's view is taken
[[macro]]
name = "sg13g2_io"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["sim/bondpad.v"]

# the power workload is the larger of the two: the all-engine self-test in
# mode mbist, over one full test; the full-load functional run is measured
# over its three full symbols with -D workload=test=workload -D power_mode=func
# -D power_from=load_from_ns -D power_to=load_to_ns
[vars]
# CI, which makes no hand-off, names the macro's synthesized netlist with -D
macro_netlist = "build/macro/handoff/olr_core.v"
workload = "test=mbist,board=slow"
power_mode = "mbist"
power_from = "mbist_from_ns"
power_to = "mbist_to_ns"

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# the kit's whole deck, extra rules included, as at the macro; a run with
# --release leaves them out above 10,000 cells, and the macro's GDS merged
# into this one takes the chip over that
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/olr_chip_hier/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olr_chip_hier/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/olr_chip_hier/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/olr_chip_hier/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/olr_chip_hier/jtag.sdc"]

# the board's 10 pF lies beyond the output pads' own limits, inside their tables
[[timing.macro_pin]]
name = ["u_pad_dsp_data_*/pad", "u_pad_dsp_valid/pad", "u_pad_dsp_slot/pad", "u_pad_host_ready/pad", "u_pad_host_slot/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "board load of 10 pF from the specification; the pads' tables reach it"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the macro's final netlist holds the scan flops, chains and lockup latches, added after synthesis, which share the functional ports"

# Every register is inside the macro, whose own sign-off holds the
# synchronizer of spi_cs_n and the reset scheme of rst_n. Between each pad
# and the macro's pin this level has buffers and delay cells only.
[[crossing]]
scheme = "other"
from = ["spi_cs_n", "rst_n"]
reason = "outside pins that pass through their pads and delay cells into the macro, where spi_cs_n meets sync_2ff and rst_n the reset synchronizer and the spi_sck registers' reset, as the macro's sign-off verified"

[[crossing]]
scheme = "other"
from = ["host_data[0]"]
reason = "scan input of a chain whose head is an spi_sck register inside the macro; it shifts only in shift mode, with both clocks on one edge and timed together, and in the other modes scan_en holds that register on its functional input"
