include = ["signoff/olr_core.limits.toml", "$feeds"]
design = "build/eco/src/olr_core.json"
patience = 4

[files]
synth = "build/macro/synth/olr_core.v"
def = "build/macro/flow/final.def"
gds = "build/macro/flow/final.gds"

# the bench tests the macro inside the chip's RTL, and the chip's pads take
# their models from the pads' Liberty. The macro's layout holds no pad.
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
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco/src/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "build/eco/src/tb/models/sram_stuck_cell.sv"]

# the power workload is the all-engine self-test in mode mbist, over one
# full test, because it draws more than full-load traffic. The functional
# run is measured over its three full symbols with -D workload=test=workload
# -D power_mode=func -D power_from=load_from_ns -D power_to=load_to_ns.
[vars]
workload = "test=mbist,board=slow"
power_mode = "mbist"
power_from = "mbist_from_ns"
power_to = "mbist_to_ns"
feeds = "signoff/olr_core_feeds.toml"

# each supply is fed only where the host's TopMetal2 straps cross its
# TopMetal1 stripes; the included signoff/olr_core_feeds.toml lists the points,
# written from the layout, and is held equal to the one built from it.
# -D feeds=FILE includes other points in its place, such as those of the
# host's straps at the other offset (make macro_ir_shifted).
[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# no seal ring is drawn, since the host's die carries one. The kit's density
# rules are left off because TopMetal2 is the host's to fill, and the density
# of the layers that the macro fills is the project's own check. The extra
# rules run, and only a plain run covers them, since a run with --release
# leaves them out above 10,000 cells.
[decks]
density = false
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/olr_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olr_core/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/olr_core/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/olr_core/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/olr_core/jtag.sdc"]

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
from = ["spi_cs_n", "u_jtag_tap.mbist_abort_toggle", "u_jtag_tap.mbist_start_toggle", "u_jtag_tap.tap_reset", "u_mbist_ctrl.mbist_status", "u_spi_slave.rx_toggle", "u_spi_slave.tx_toggle"]
reason = "an outside pin into the SPI reset hold; request toggles and the TAP reset level into clk; self-test status into jtag_tck, whose fail, done and running groups change one at a time two clk cycles apart within the one-period bound, so a capture never mixes two steps; the SPI byte handshake toggles; each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.rx_byte", "u_spi_slave.rx_opcode", "u_spi_slave.tx_byte"]
reason = "held SPI bytes, taken only when the synchronized handshake toggle changes; each is stable for seven spi_sck periods after its toggle"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_reset_sync.u_sync.stage2_q", "u_spi_slave.spi_hold"]
reason = "resets of the spi_sck registers: they assert at any time and are released only while spi_cs_n is high, when spi_sck does not run, and in test mode rst_n is the tester's"

[[rebuilt]]
committed = "signoff/olr_core_feeds.toml"
built = "build/macro/flow/feeds.toml"
