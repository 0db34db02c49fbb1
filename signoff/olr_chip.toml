include = "signoff/olr_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/olr_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# the SRAM models wrap the kit's behavioural core with a stuck cell that the
# bench plants through olr_tb_pkg, so that MBIST can be seen to fail a macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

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
workload = "test=mbist,board=slow"
power_mode = "mbist"
power_from = "mbist_from_ns"
power_to = "mbist_to_ns"

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# the kit's whole deck, extra rules included; a run with --release leaves
# them out above 10,000 cells, so the plain run is the one that covers them
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# the board's 10 pF lies beyond the output pads' own limits, inside their tables
[[timing.macro_pin]]
name = ["u_pad_dsp_data_*/pad", "u_pad_dsp_valid/pad", "u_pad_dsp_slot/pad", "u_pad_host_ready/pad", "u_pad_host_slot/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "board load of 10 pF from the specification; the pads' tables reach it"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis and share the functional ports"

# scan lockup latches, one where a chain passes between clk and spi_sck
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a period where it passes between clk and spi_sck in shift"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "u_core.u_jtag_tap.mbist_abort_toggle", "u_core.u_jtag_tap.mbist_start_toggle", "u_core.u_jtag_tap.tap_reset", "u_core.u_mbist_ctrl.mbist_status", "u_core.u_spi_slave.rx_toggle", "u_core.u_spi_slave.tx_toggle"]
reason = "an outside pin into the SPI reset hold; request toggles and the TAP reset level into clk; self-test status into jtag_tck, which this release can capture torn while a test starts or ends (revision 2 orders it); the SPI byte handshake toggles; each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.rx_byte", "u_core.u_spi_slave.rx_opcode", "u_core.u_spi_slave.tx_byte"]
reason = "held SPI bytes, taken only when the synchronized handshake toggle changes; each is stable for seven spi_sck periods after its toggle"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_reset_sync.u_sync.stage2_q", "u_core.u_spi_slave.spi_hold"]
reason = "resets of the spi_sck registers: they assert at any time and are released only while spi_cs_n is high, when spi_sck does not run, and in test mode rst_n is the tester's"
