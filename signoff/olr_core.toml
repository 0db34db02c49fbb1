include = "signoff/olr_core.limits.toml"
design = "build/eco/src/olr_core.json"
patience = 4

[files]
synth = "build/macro/synth/olr_core.v"
def = "build/macro/flow/final.def"
gds = "build/macro/flow/final.gds"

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
