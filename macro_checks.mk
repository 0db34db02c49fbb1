# the hard macro's own checks: the chip's checks on the macro's layout and
# netlist, with the macro's limits, and the layers that it leaves to the host

MACRO_CHECK_DIR := $(MACRO_DIR)/checks
MACRO_CHECK_DEF ?= $(MACRO_FLOW)/final.def
MACRO_CHECK_SPEF ?= $(MACRO_FLOW)/final.spef
MACRO_CHECK_GDS ?= $(MACRO_FLOW)/final.gds
MACRO_NETLIST ?= $(MACRO_FLOW)/final.v
MACRO_CHECK_SDC ?= $(firstword $(wildcard $(MACRO_SDC_DIR)/func.sdc) $(MACRO_SDC_DIR)/flow.sdc)
MACRO_SHIFT_SDC ?= $(MACRO_SDC_DIR)/shift.sdc
MACRO_SPARE_REFERENCE ?= $(MACRO_FLOW)/detail_place.def

MACRO_IDCODE := 0x20D50001
MACRO_REVISION := 2
# the status read of ten SRAMs, every one passed
MACRO_MBIST_PASS := pass 1111111111 fail 0000000000
MACRO_CHAINS := 8
MACRO_INSERTION_LIMIT := 2.5
MACRO_CLOCK_CORNERS := slow typical fast

MACRO_OWN_CHECKS := macro_sim_mbist macro_sim_shift macro_sim_xcheck macro_check_utilization \
  macro_check_hold_buffers macro_check_clock_tree macro_check_density macro_check_top_metal \
  macro_check_spares macro_check_margin macro_check_top_layer macro_check_antenna_strict
MACRO_OWN_CHECK_FAULTS := $(addsuffix _fault,$(MACRO_OWN_CHECKS))

.PHONY: macro_own_checks macro_own_check_faults $(MACRO_OWN_CHECKS) $(MACRO_OWN_CHECK_FAULTS)

$(MACRO_OWN_CHECKS) $(MACRO_OWN_CHECK_FAULTS): export FLOW_VARIANT = flow/macro
$(MACRO_OWN_CHECKS) $(MACRO_OWN_CHECK_FAULTS): export FLOW_BUILD = $(MACRO_FLOW)
$(MACRO_OWN_CHECKS) $(MACRO_OWN_CHECK_FAULTS): export FLOW_CORE_SIZE = flow/macro/core_size.tcl

# every check runs, so that one miss hides no other
macro_own_checks:
	status=0; missed=""; \
	for check in $(MACRO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; missed="$$missed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "macro_own_checks: missed:$$missed"; else echo "macro_own_checks: pass"; fi; \
	exit $$status

macro_own_check_faults:
	status=0; missed=""; \
	for check in $(MACRO_OWN_CHECK_FAULTS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; missed="$$missed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "macro_own_check_faults: not as expected:$$missed"; \
	else echo "macro_own_check_faults: every bad case failed as expected"; fi; \
	exit $$status

# chain and self-test descriptions: the hand-off's, made by macro_handoff.mk
MACRO_SCAN_CHAINS ?= $(MACRO_HANDOFF_DIR)/olr_core_scan_chains.txt
MACRO_MBIST_DESCRIPTION ?= $(MACRO_HANDOFF_DIR)/olr_core_mbist.txt

# The chip's simulations, with the macro's netlist in place of u_core inside
# the chip's revision 2 RTL and its pads.
MACRO_MBIST_FAULTS ?= tests/cases/macro_checks/stuck_read_bit.txt
MACRO_SIM_MAKE = $(MAKE) --no-print-directory -f checks.mk CHECK_DIR=$(MACRO_CHECK_DIR) \
  SIM_NETLIST=$(MACRO_NETLIST) SIM_MODELS="$(SIM_MODELS) $(ECO_SOURCES)/rtl/olr_chip.sv" \
  SCAN_CHAINS=$(MACRO_SCAN_CHAINS) MBIST_DESCRIPTION=$(MACRO_MBIST_DESCRIPTION) MBIST_FAULTS=$(MACRO_MBIST_FAULTS)

# the testbench reads its expected IDCODE and macro count from the
# description, so the log is held to revision 2's figures as well
macro_sim_mbist: $(ECO_DESIGN) $(MACRO_MBIST_DESCRIPTION)
	$(MACRO_SIM_MAKE) sim_mbist
	grep -qix 'IDCODE $(MACRO_IDCODE)' $(MACRO_CHECK_DIR)/sim_mbist.log || \
	  { echo "FAIL: IDCODE does not read $(MACRO_IDCODE)"; exit 1; }
	grep -q '$(MACRO_MBIST_PASS)$$' $(MACRO_CHECK_DIR)/sim_mbist.log || \
	  { echo "FAIL: the final status does not read $(MACRO_MBIST_PASS)"; exit 1; }

macro_sim_shift: $(ECO_DESIGN) $(MACRO_SCAN_CHAINS)
	$(MACRO_SIM_MAKE) sim_shift
	grep -q 'shift_tb: PASS, $(MACRO_CHAINS) chains' $(MACRO_CHECK_DIR)/sim_shift.log || \
	  { echo "FAIL: not $(MACRO_CHAINS) chains"; exit 1; }

# Revision 2's RTL runs first, its chip top taken from the models, and then
# the chip top with the macro's netlist in place of u_core. A run that stops
# early prints no pass line.
MACRO_XCHECK_RTL = $(filter-out %/olr_chip.sv,$(shell cat $(ECO_RTL_LIST)))

macro_sim_xcheck: $(ECO_DESIGN)
	$(MACRO_SIM_MAKE) sim_xcheck RTL_FILES="$(MACRO_XCHECK_RTL)"
	for level in rtl netlist; do \
	  grep -q '^xcheck_tb: PASS' $(MACRO_CHECK_DIR)/sim_xcheck_$$level.log || \
	    { echo "FAIL: no pass line in sim_xcheck_$$level.log"; exit 1; }; \
	done

macro_sim_mbist_fault: $(ECO_DESIGN) $(MACRO_MBIST_DESCRIPTION)
	$(MACRO_SIM_MAKE) sim_mbist_fault

macro_sim_shift_fault: $(ECO_DESIGN) $(MACRO_SCAN_CHAINS)
	$(MACRO_SIM_MAKE) sim_shift_fault

macro_check_utilization:
	python3 scripts/check_utilization.py --def $(MACRO_CHECK_DEF) --report $(MACRO_CHECK_DIR)/utilization.rpt

macro_check_hold_buffers:
	python3 scripts/check_hold_buffers.py --def $(MACRO_CHECK_DEF) --report $(MACRO_CHECK_DIR)/hold_buffers.rpt

# The tree starts at the clk pin. Every corner runs, and any fails the
# check, as does a macro clock pin off its leaf net.
macro_check_clock_tree:
	mkdir -p $(MACRO_CHECK_DIR)
	status=0; for corner in $(MACRO_CLOCK_CORNERS); do \
	  rm -f $(MACRO_CHECK_DIR)/clock_tree_$$corner.rpt; \
	  CHECK_DESIGN=$(MACRO_CHECK_DEF) CHECK_CORNER=$$corner CHECK_SDC=$(MACRO_CHECK_SDC) CHECK_SPEF=$(MACRO_CHECK_SPEF) \
	    CHECK_REPORT=$(MACRO_CHECK_DIR)/clock_tree_$$corner.rpt CHECK_CLOCK_ROOT=port \
	    CHECK_INSERTION_LIMIT=$(MACRO_INSERTION_LIMIT) \
	    $(call layout,scripts/check_clock_tree.tcl) > $(MACRO_CHECK_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  cat $(MACRO_CHECK_DIR)/clock_tree_$$corner.rpt 2>/dev/null || \
	    { tail -3 $(MACRO_CHECK_DIR)/clock_tree_$$corner.log; status=1; }; \
	done; \
	python3 scripts/check_macro_clocks.py --def $(MACRO_CHECK_DEF) || status=1; \
	exit $$status

# The macro has no seal ring, so the die outline bounds the windows.
# TopMetal2 is left to the host, whose fill brings it to density.
macro_check_density:
	mkdir -p $(MACRO_CHECK_DIR)
	klayout -zz -r scripts/measure_density.py -rd input=$(MACRO_CHECK_GDS) -rd report=$(MACRO_CHECK_DIR)/density.rpt \
	  -rd rules=$(DENSITY_RULES) -rd margin=$(DENSITY_MARGIN) -rd threads=4 -rd boundary=189/4 \
	  -rd left_out=TopMetal2 -rd reason="the host fills it, around its own straps"

macro_check_top_metal:
	mkdir -p $(MACRO_CHECK_DIR)
	klayout -zz -r scripts/check_top_metal.py -rd input=$(MACRO_CHECK_GDS) -rd report=$(MACRO_CHECK_DIR)/top_metal.rpt

# spares and revision cells stay as placed, and the version field reads 2
macro_check_spares:
	mkdir -p $(MACRO_CHECK_DIR)
	python3 scripts/check_spares.py --def $(MACRO_CHECK_DEF) --reference $(MACRO_SPARE_REFERENCE) \
	  --settings flow/settings.tcl --revision $(MACRO_REVISION) | tee $(MACRO_CHECK_DIR)/spares.rpt

# the chip's strict antenna deck, with the macro as its top cell
macro_check_antenna_strict:
	$(subst -rd topcell=olr_chip,-rd topcell=olr_core,$(call antenna_strict,$(MACRO_CHECK_GDS),$(MACRO_CHECK_DIR)/antenna_strict))
	cat $(MACRO_CHECK_DIR)/antenna_strict/antenna.rpt

# Bad cases: each check, run on its case, must fail with every message that
# the case expects.
MACRO_FAULT_DIR := $(MACRO_CHECK_DIR)/faults

# $(call macro_fault,CHECK,CASE,VARIABLES), with a log and a report folder named after the case
macro_fault = mkdir -p $(MACRO_FAULT_DIR); \
  run=$(MACRO_FAULT_DIR)/$$(basename $(2) | cut -d. -f1); \
  status=0; $(MAKE) --no-print-directory $(1) MACRO_CHECK_DIR=$$run $(3) > $$run.log 2>&1 || status=$$?; \
  grep -E '^FAIL|: [0-9]+ faults|^antenna_report|unknown in [0-9]+ samples' $$run.log; \
  $(call expect_failure,$$run.log,$(2))

MACRO_CASES := tests/cases/macro_checks

macro_check_utilization_fault:
	$(call macro_fault,macro_check_utilization,$(MACRO_CASES)/utilization_under.def,MACRO_CHECK_DEF=$(MACRO_CASES)/utilization_under.def)

macro_check_hold_buffers_fault:
	$(call macro_fault,macro_check_hold_buffers,$(MACRO_CASES)/hold_heavy.def,MACRO_CHECK_DEF=$(MACRO_CASES)/hold_heavy.def)

macro_check_clock_tree_fault:
	$(call macro_fault,macro_check_clock_tree,$(MACRO_CASES)/clock_late.def,MACRO_CHECK_DEF=$(MACRO_CASES)/clock_late.def \
	  MACRO_CHECK_SDC=$(MACRO_CASES)/clock.sdc MACRO_CHECK_SPEF=)

# The bad case plants an unknown on the net of the macro's dsp_valid pin in a
# copy of its netlist. Only the copy differs from the good run's files, so the
# unknown reaches the chip's pin through the macro's netlist or not at all.
MACRO_XCHECK_FAULT ?= $(MACRO_CASES)/unknown_valid.txt
MACRO_XCHECK_NETLIST = $(MACRO_FAULT_DIR)/$(notdir $(basename $(MACRO_XCHECK_FAULT))).v

macro_sim_xcheck_fault: $(ECO_DESIGN)
	mkdir -p $(MACRO_FAULT_DIR)
	python3 sim/netlist_fault.py --netlist $(MACRO_NETLIST) --faults $(MACRO_XCHECK_FAULT) --output $(MACRO_XCHECK_NETLIST)
	$(call macro_fault,macro_sim_xcheck,$(MACRO_XCHECK_FAULT),MACRO_NETLIST=$(MACRO_XCHECK_NETLIST))

macro_check_density_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	klayout -zz -r $(MACRO_CASES)/density_case.py -rd output=$(MACRO_FAULT_DIR)/density_case.gds
	$(call macro_fault,macro_check_density,$(MACRO_CASES)/density_case.py,MACRO_CHECK_GDS=$(MACRO_FAULT_DIR)/density_case.gds)

# shapes planted in a copy of the macro's own GDS
MACRO_TOP_METAL_CASES := $(wildcard $(MACRO_CASES)/top_metal_*.txt)

macro_check_top_metal_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	status=0; for case in $(MACRO_TOP_METAL_CASES); do \
	  name=$$(basename $$case .txt); \
	  klayout -zz -r $(MACRO_CASES)/plant_shapes.py -rd input=$(MACRO_CHECK_GDS) -rd case=$$case \
	    -rd output=$(MACRO_FAULT_DIR)/$$name.gds || { status=1; continue; }; \
	  ( $(call macro_fault,macro_check_top_metal,$$case,MACRO_CHECK_GDS=$(MACRO_FAULT_DIR)/$$name.gds) ) || status=1; \
	done; exit $$status

# a revision cell of the other kind, and spare flops of spi_sck and jtag_tck
# taken off their reset tie and their clock, each in a copy of the macro's DEF
MACRO_SPARE_FAULTS := $(MACRO_CASES)/revision_1.sed $(MACRO_CASES)/clock_flop_unclocked.sed

macro_check_spares_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	status=0; for case in $(MACRO_SPARE_FAULTS); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(MACRO_CHECK_DEF) > $(MACRO_FAULT_DIR)/$$name.def; \
	  if cmp -s $(MACRO_CHECK_DEF) $(MACRO_FAULT_DIR)/$$name.def; then echo "$$case changes nothing"; status=1; continue; fi; \
	  ( $(call macro_fault,macro_check_spares,$$case,MACRO_CHECK_DEF=$(MACRO_FAULT_DIR)/$$name.def) ) || status=1; \
	done; exit $$status

macro_check_antenna_strict_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	klayout -zz -r $(MACRO_CASES)/antenna_case.py -rd input=tests/cases/antenna/over_ratio.gds \
	  -rd output=$(MACRO_FAULT_DIR)/antenna_case.gds
	$(call macro_fault,macro_check_antenna_strict,$(MACRO_CASES)/antenna_case.py,MACRO_CHECK_GDS=$(MACRO_FAULT_DIR)/antenna_case.gds)
