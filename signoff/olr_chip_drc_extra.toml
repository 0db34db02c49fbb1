# The kit's whole DRC deck, extra rules included, on a layout given by the
# flow folder `flow` (default: this checkout's own build). Used to run the
# extra rules on an earlier release's GDS with a --out of its own:
#   signoff run signoff/olr_chip_drc_extra.toml --only drc -D flow=DIR --out OUT
# The main configuration, signoff/olr_chip.toml, runs the same deck on every
# whole run.
include = "signoff/olr_chip.limits.toml"
name = "olr_chip"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "build/synth/olr_chip.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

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
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/sram_stuck_cell.sv"]

[[macro]]
name = "sg13g2_io"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["sim/bondpad.v"]

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
