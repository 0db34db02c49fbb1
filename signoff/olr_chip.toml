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

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
