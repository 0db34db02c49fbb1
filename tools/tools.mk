# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# $(call synthesize,RTL_LIST,SDC,OUT_DIR)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# $(call layout,SCRIPT)
layout = $(PNR) -exit $(1)

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB)
prove = $(EQCHECK) --config $(1)

# options of the router's own, read by flow/cts.tcl
export CTS_HOOK := $(abspath tools/cts_hook.tcl)
