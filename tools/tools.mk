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

# the simulator builds no coverage counters, so the line and branch coverage
# build is Verilator's, with the same options
COVERAGE_SIM := verilator

# $(call coverage_build,FILE_LIST,TOP,HARNESS,OUT_DIR)
coverage_build = $(COVERAGE_SIM) --cc --exe --build -j 4 --flatten --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --coverage-line --Mdir $(4) --prefix Vbench --top-module $(2) \
  -o bench -Itb -Irtl -f $(1) $(3) -MAKEFLAGS OPT_FAST=-O1

# $(call synthesize_top,TOP,MACRO_LIB,RTL,OUT): a top of pads around a hard
# macro, which the macro's timing view names as a cell
TOP_SYNTH_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
synthesize_top = $(SYNTH) --top $(1) $(addprefix --lib ,$(TOP_SYNTH_LIBS) $(2)) --threads 4 --same-polarity -o $(4) $(3)
