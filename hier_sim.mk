# the chip on the hard macro: chain and MBIST descriptions at the chip's pins,
# and the final-netlist simulations of the top's netlist linked with the
# macro's netlist in place of u_core

ifndef SIM_MODELS
include checks.mk
endif

HIER_DIR ?= $(BUILD_DIR)/hier
HIER_SIM_HANDOFF ?= $(HIER_DIR)/handoff
HIER_SIM_DIR ?= $(HIER_DIR)/checks
HIER_SIM_FAULT_DIR ?= $(HIER_SIM_DIR)/faults
# the top's routed netlist; before its layout, the synthesis netlist
# ($(HIER_DIR)/synth/olr_chip.v) has the same function and can be given here
HIER_SIM_NETLIST ?= $(HIER_DIR)/flow/final.v
HIER_SIM_MACRO_HANDOFF ?= $(BUILD_DIR)/macro/handoff
HIER_SIM_MACRO_NETLIST ?= $(HIER_SIM_MACRO_HANDOFF)/olr_core.v
HIER_SIM_MACRO_CHAINS ?= $(HIER_SIM_MACRO_HANDOFF)/olr_core_scan_chains.txt
HIER_SIM_MACRO_MBIST ?= $(HIER_SIM_MACRO_HANDOFF)/olr_core_mbist.txt
HIER_SIM_LIMITS ?= signoff/olr_chip_hier.limits.toml
HIER_SIM_SCAN_CHAINS := $(HIER_SIM_HANDOFF)/olr_chip_hier_scan_chains.txt
HIER_SIM_MBIST_DESCRIPTION := $(HIER_SIM_HANDOFF)/olr_chip_hier_mbist.txt

HIER_SIM_IDCODE := 0x20D50001
HIER_SIM_MBIST_PASS := pass 1111111111 fail 0000000000
HIER_SIM_CHAIN_COUNT := 8
HIER_SIM_CASES := tests/cases/hier_sim

HIER_SIM_CHECKS := hier_sim_mbist hier_sim_shift hier_sim_xcheck
HIER_SIM_FAULTS := hier_descriptions_fault hier_sim_mbist_fault hier_sim_shift_fault hier_sim_xcheck_fault

.PHONY: hier_descriptions hier_sim_checks hier_sim_check_faults $(HIER_SIM_CHECKS) $(HIER_SIM_FAULTS)

hier_sim_checks: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_SCAN_CHAINS) $(HIER_SIM_MBIST_DESCRIPTION)
	status=0; missed=""; \
	for check in $(HIER_SIM_CHECKS); do \
	  $(MAKE) --no-print-directory -f hier_sim.mk $$check || { status=1; missed="$$missed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "hier_sim_checks: missed:$$missed"; else echo "hier_sim_checks: pass"; fi; \
	exit $$status

hier_sim_check_faults: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_SCAN_CHAINS) $(HIER_SIM_MBIST_DESCRIPTION)
	status=0; missed=""; \
	for check in $(HIER_SIM_FAULTS); do \
	  $(MAKE) --no-print-directory -f hier_sim.mk $$check || { status=1; missed="$$missed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "hier_sim_check_faults: not as expected:$$missed"; \
	else echo "hier_sim_check_faults: every bad case failed as expected"; fi; \
	exit $$status

# descriptions
# $(call hier_descriptions,TOP_NETLIST,MACRO_CHAINS,OUT_DIR)
hier_descriptions = mkdir -p $(3) && python3 scripts/hier_descriptions.py --netlist $(1) \
  --macro-netlist $(HIER_SIM_MACRO_NETLIST) --macro-chains $(2) --macro-mbist $(HIER_SIM_MACRO_MBIST) \
  --limits $(HIER_SIM_LIMITS) --models $(filter-out %.vh,$(SIM_MODELS)) \
  --chains-output $(3)/olr_chip_hier_scan_chains.txt --mbist-output $(3)/olr_chip_hier_mbist.txt

hier_descriptions: $(HIER_SIM_SCAN_CHAINS) $(HIER_SIM_MBIST_DESCRIPTION)

$(HIER_SIM_SCAN_CHAINS) $(HIER_SIM_MBIST_DESCRIPTION) &: scripts/hier_descriptions.py sim/chain_plan.py $(HIER_SIM_NETLIST) \
  $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_MACRO_CHAINS) $(HIER_SIM_MACRO_MBIST) $(HIER_SIM_LIMITS)
	$(call hier_descriptions,$(HIER_SIM_NETLIST),$(HIER_SIM_MACRO_CHAINS),$(HIER_SIM_HANDOFF)) \
	  2>&1 | tee $(HIER_SIM_HANDOFF)/descriptions.log

# simulations
HIER_SIM_MAKE = $(MAKE) --no-print-directory -f checks.mk SCAN_CHAINS=$(HIER_SIM_SCAN_CHAINS) \
  MBIST_DESCRIPTION=$(HIER_SIM_MBIST_DESCRIPTION)
HIER_SIM_LINKED = SIM_NETLIST="$(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST)"

hier_sim_mbist: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_MBIST_DESCRIPTION)
	$(HIER_SIM_MAKE) CHECK_DIR=$(HIER_SIM_DIR) $(HIER_SIM_LINKED) sim_mbist
	grep -qix 'IDCODE $(HIER_SIM_IDCODE)' $(HIER_SIM_DIR)/sim_mbist.log || \
	  { echo "FAIL: IDCODE does not read $(HIER_SIM_IDCODE)"; exit 1; }
	grep -q '$(HIER_SIM_MBIST_PASS)$$' $(HIER_SIM_DIR)/sim_mbist.log || \
	  { echo "FAIL: the final status does not read $(HIER_SIM_MBIST_PASS)"; exit 1; }

hier_sim_shift: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_SCAN_CHAINS)
	$(HIER_SIM_MAKE) CHECK_DIR=$(HIER_SIM_DIR) $(HIER_SIM_LINKED) sim_shift
	grep -q 'shift_tb: PASS, $(HIER_SIM_CHAIN_COUNT) chains' $(HIER_SIM_DIR)/sim_shift.log || \
	  { echo "FAIL: not $(HIER_SIM_CHAIN_COUNT) chains"; exit 1; }

# The netlists alone run here. Revision 2's RTL under the chip's pads runs in
# the macro's own four-state check.
hier_sim_xcheck: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST)
	$(call file_list,$(HIER_SIM_DIR)/sim_xcheck/files.f,$(SIM_MODELS) $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) sim/xcheck_tb.sv)
	$(call simulate,$(HIER_SIM_DIR)/sim_xcheck/files.f,xcheck_tb,$(SIM_SEED)) 2>&1 | tee $(HIER_SIM_DIR)/sim_xcheck.log
	grep -q '^xcheck_tb: PASS' $(HIER_SIM_DIR)/sim_xcheck.log || { echo "FAIL: no pass line in sim_xcheck.log"; exit 1; }

# Bad cases. A case edits a copy of one of the two netlists: the top's, or the
# macro's, whose cells it names by their path below u_core.
HIER_SIM_TOP_FAULT = $(HIER_SIM_MAKE) CHECK_DIR=$(HIER_SIM_FAULT_DIR)/$(1) SIM_NETLIST=$(HIER_SIM_NETLIST) \
  SIM_MODELS="$(SIM_MODELS) $(HIER_SIM_MACRO_NETLIST)"
HIER_SIM_MACRO_FAULT = $(HIER_SIM_MAKE) CHECK_DIR=$(HIER_SIM_FAULT_DIR)/$(1) SIM_NETLIST=$(HIER_SIM_MACRO_NETLIST) \
  SIM_MODELS="$(SIM_MODELS) $(HIER_SIM_NETLIST)" SIM_FAULT_SCOPE=u_core

hier_sim_mbist_fault: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_MBIST_DESCRIPTION)
	$(call HIER_SIM_TOP_FAULT,tdo_stuck) MBIST_FAULTS=$(HIER_SIM_CASES)/tdo_stuck.txt sim_mbist_fault
	$(call HIER_SIM_MACRO_FAULT,stuck_read_bit) MBIST_FAULTS=$(HIER_SIM_CASES)/stuck_read_bit.txt sim_mbist_fault

hier_sim_shift_fault: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_SCAN_CHAINS)
	$(call HIER_SIM_TOP_FAULT,pad_open) SHIFT_FAULTS=$(HIER_SIM_CASES)/pad_open.txt sim_shift_fault
	$(call HIER_SIM_MACRO_FAULT,cut_chain) SHIFT_FAULTS=$(HIER_SIM_CASES)/cut_chain.txt sim_shift_fault

HIER_SIM_XCHECK_FAULT := $(HIER_SIM_CASES)/unknown_valid.txt

hier_sim_xcheck_fault: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST)
	mkdir -p $(HIER_SIM_FAULT_DIR)/unknown_valid
	python3 sim/netlist_fault.py --netlist $(HIER_SIM_NETLIST) --faults $(HIER_SIM_XCHECK_FAULT) \
	  --output $(HIER_SIM_FAULT_DIR)/unknown_valid/netlist.v
	status=0; $(MAKE) --no-print-directory -f hier_sim.mk hier_sim_xcheck HIER_SIM_DIR=$(HIER_SIM_FAULT_DIR)/unknown_valid \
	  HIER_SIM_NETLIST=$(HIER_SIM_FAULT_DIR)/unknown_valid/netlist.v > $(HIER_SIM_FAULT_DIR)/unknown_valid.log 2>&1 || status=$$?; \
	  grep -E 'unknown in|xcheck_tb:' $(HIER_SIM_FAULT_DIR)/unknown_valid.log; \
	  $(call expect_failure,$(HIER_SIM_FAULT_DIR)/unknown_valid.log,$(HIER_SIM_XCHECK_FAULT))

# a top netlist whose pads reach the wrong macro pins, and macro descriptions
# with a chain two flops short and with wrong cells, length and period
HIER_SIM_DESCRIPTION_CASES := short_chain wrong_description

hier_descriptions_fault: $(HIER_SIM_NETLIST) $(HIER_SIM_MACRO_NETLIST) $(HIER_SIM_MACRO_CHAINS) $(HIER_SIM_MACRO_MBIST)
	mkdir -p $(HIER_SIM_FAULT_DIR)/swapped_pads
	python3 sim/netlist_fault.py --netlist $(HIER_SIM_NETLIST) --faults $(HIER_SIM_CASES)/swapped_pads.txt \
	  --output $(HIER_SIM_FAULT_DIR)/swapped_pads/netlist.v
	status=0; $(call hier_descriptions,$(HIER_SIM_FAULT_DIR)/swapped_pads/netlist.v,$(HIER_SIM_MACRO_CHAINS),$(HIER_SIM_FAULT_DIR)/swapped_pads) \
	  > $(HIER_SIM_FAULT_DIR)/swapped_pads.log 2>&1 || status=$$?; grep FAIL $(HIER_SIM_FAULT_DIR)/swapped_pads.log; \
	  $(call expect_failure,$(HIER_SIM_FAULT_DIR)/swapped_pads.log,$(HIER_SIM_CASES)/swapped_pads.txt)
	for name in $(HIER_SIM_DESCRIPTION_CASES); do \
	  folder=$(HIER_SIM_FAULT_DIR)/$$name; mkdir -p $$folder; \
	  python3 sim/description_fault.py --description $(HIER_SIM_MACRO_CHAINS) --faults $(HIER_SIM_CASES)/$$name.txt \
	    --output $$folder/olr_core_scan_chains.txt || exit 1; \
	  status=0; $(call hier_descriptions,$(HIER_SIM_NETLIST),$$folder/olr_core_scan_chains.txt,$$folder) \
	    > $$folder.log 2>&1 || status=$$?; grep FAIL $$folder.log; \
	  ( $(call expect_failure,$$folder.log,$(HIER_SIM_CASES)/$$name.txt) ) || exit 1; \
	done
