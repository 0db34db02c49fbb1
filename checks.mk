# the project's own checks on the layout and its netlist: simulations of MBIST,
# scan shift and unknown outputs after reset, and the targets that the sign-off
# does not measure

# the top Makefile includes this file; the settings below let it also run alone
ifndef SIM
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
include tools/tools.mk
endif
BUILD_DIR ?= build
FLOW_DIR ?= $(BUILD_DIR)/flow
FUNC_SDC ?= constraints/func.sdc
RTL_LIST ?= rtl/files.f
RTL_FILES ?= $(shell cat $(RTL_LIST))

CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_STAGE ?= final
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(FLOW_DIR)/$(CHECK_STAGE).spef
CHECK_SDC ?= $(FUNC_SDC)
# the simulations read the hand-off's chain and self-test descriptions
SCAN_CHAINS ?= $(BUILD_DIR)/handoff/olr_chip_scan_chains.txt
MBIST_DESCRIPTION ?= $(BUILD_DIR)/handoff/olr_chip_mbist.txt
ifeq ($(CHECK_STAGE),final)
SIM_NETLIST ?= $(FLOW_DIR)/final.v
else
SIM_NETLIST ?= $(CHECK_DIR)/netlist/$(CHECK_STAGE).v
endif
SIM_SEED ?= 1
CHECK_GDS ?= $(FLOW_DIR)/final.gds
DENSITY_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
DENSITY_MARGIN ?= 1.0

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := sim/functional.vh sim/bondpad.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x32 256x32 1024x64,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

MBIST_FAULTS ?= tests/cases/mbist_fault/stuck_read_bit.txt
SHIFT_FAULTS ?= tests/cases/scan_fault/swapped_inputs.txt tests/cases/scan_fault/cut_input.txt
XCHECK_FAULT ?= tests/cases/xcheck/unreset_register.sv
MBIST_DESCRIPTION_FAULT ?= tests/cases/mbist_fault/three_engine_duration.txt
SHIFT_DESCRIPTION_FAULT ?= tests/cases/scan_fault/swapped_outputs_described.txt
# the instance whose netlist SIM_NETLIST is, where the descriptions name cells by their path below it
SIM_FAULT_SCOPE ?=
fault_scope = $(if $(SIM_FAULT_SCOPE),--scope $(SIM_FAULT_SCOPE))

.PHONY: own_checks own_check_faults sim_mbist sim_shift sim_xcheck sim_mbist_fault sim_shift_fault \
  sim_mbist_description_fault sim_shift_description_fault sim_xcheck_fault check_utilization \
  check_hold_buffers check_clock_tree check_density check_spares

own_checks: sim_mbist sim_shift sim_xcheck check_utilization check_hold_buffers check_clock_tree \
  check_density check_spares

own_check_faults: sim_mbist_fault sim_shift_fault sim_mbist_description_fault sim_shift_description_fault \
  sim_xcheck_fault

# netlist of a layout stage, for the simulations
$(CHECK_DIR)/netlist/%.v: $(FLOW_DIR)/%.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(call layout,flow/write_netlist.tcl) > $@.log 2>&1

# $(call file_list,LIST,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# $(call expect_failure,LOG,CASE): the run failed, with every message that the case expects in
# its comment lines "# expect MESSAGE" or "// expect MESSAGE"
expect_failure = if [ $$status -eq 0 ]; then echo "the faulty copy passed: $(2) was not found"; exit 1; fi; \
  expected=$$(sed -n 's@^\(\#\|//\) expect @@p' $(2)); \
  [ -n "$$expected" ] || { echo "$(2) expects no message"; exit 1; }; \
  missing=$$(echo "$$expected" | while read -r message; do grep -qF -- "$$message" $(1) || echo "$$message"; done); \
  [ -z "$$missing" ] || { echo "missing from $(1): $$missing"; exit 1; }; \
  echo "failed as expected: $(2)"

$(CHECK_DIR)/sim_mbist/mbist_plan.sv: $(MBIST_DESCRIPTION) sim/mbist_plan.py
	mkdir -p $(dir $@)
	python3 sim/mbist_plan.py --description $< --output $@

sim_mbist: $(SIM_NETLIST) $(CHECK_DIR)/sim_mbist/mbist_plan.sv
	$(call file_list,$(CHECK_DIR)/sim_mbist/files.f,$(SIM_MODELS) $(SIM_NETLIST) $(CHECK_DIR)/sim_mbist/mbist_plan.sv sim/mbist_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_mbist/files.f,mbist_tb,$(SIM_SEED)) 2>&1 | tee $(CHECK_DIR)/sim_mbist.log

sim_mbist_fault: $(SIM_NETLIST) $(CHECK_DIR)/sim_mbist/mbist_plan.sv
	$(call file_list,$(CHECK_DIR)/sim_mbist_fault/files.f,$(SIM_MODELS) $(CHECK_DIR)/sim_mbist_fault/netlist.v \
	  $(CHECK_DIR)/sim_mbist/mbist_plan.sv sim/mbist_tb.sv)
	python3 sim/netlist_fault.py --netlist $(SIM_NETLIST) --faults $(MBIST_FAULTS) $(fault_scope) \
	  --output $(CHECK_DIR)/sim_mbist_fault/netlist.v
	$(call simulate,$(CHECK_DIR)/sim_mbist_fault/files.f,mbist_tb,$(SIM_SEED)) \
	  > $(CHECK_DIR)/sim_mbist_fault.log 2>&1; status=$$?; grep -E 'MBIST_STATUS|macro [0-9]+:|mbist_tb:' $(CHECK_DIR)/sim_mbist_fault.log; \
	  $(call expect_failure,$(CHECK_DIR)/sim_mbist_fault.log,$(MBIST_FAULTS))

# the good netlist with a wrong description
sim_mbist_description_fault: $(SIM_NETLIST) $(MBIST_DESCRIPTION)
	mkdir -p $(CHECK_DIR)/sim_mbist_description_fault
	python3 sim/description_fault.py --description $(MBIST_DESCRIPTION) --faults $(MBIST_DESCRIPTION_FAULT) \
	  --output $(CHECK_DIR)/sim_mbist_description_fault/description.txt
	python3 sim/mbist_plan.py --description $(CHECK_DIR)/sim_mbist_description_fault/description.txt \
	  --output $(CHECK_DIR)/sim_mbist_description_fault/mbist_plan.sv
	$(call file_list,$(CHECK_DIR)/sim_mbist_description_fault/files.f,$(SIM_MODELS) $(SIM_NETLIST) \
	  $(CHECK_DIR)/sim_mbist_description_fault/mbist_plan.sv sim/mbist_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_mbist_description_fault/files.f,mbist_tb,$(SIM_SEED)) \
	  > $(CHECK_DIR)/sim_mbist_description_fault.log 2>&1; status=$$?; \
	  grep -E 'MBIST_STATUS|MBIST reads|mbist_tb:' $(CHECK_DIR)/sim_mbist_description_fault.log; \
	  $(call expect_failure,$(CHECK_DIR)/sim_mbist_description_fault.log,$(MBIST_DESCRIPTION_FAULT))

$(CHECK_DIR)/sim_shift/scan_plan.sv: $(SCAN_CHAINS) sim/chain_plan.py
	mkdir -p $(dir $@)
	python3 sim/chain_plan.py --chains $< --output $@

sim_shift: $(SIM_NETLIST) $(CHECK_DIR)/sim_shift/scan_plan.sv
	$(call file_list,$(CHECK_DIR)/sim_shift/files.f,$(SIM_MODELS) $(SIM_NETLIST) $(CHECK_DIR)/sim_shift/scan_plan.sv sim/shift_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_shift/files.f,shift_tb,$(SIM_SEED)) 2>&1 | tee $(CHECK_DIR)/sim_shift.log

sim_shift_fault: $(SIM_NETLIST) $(CHECK_DIR)/sim_shift/scan_plan.sv
	for faults in $(SHIFT_FAULTS); do \
	  name=$$(basename $$faults .txt); \
	  folder=$(CHECK_DIR)/sim_shift_fault/$$name; \
	  $(call file_list,$$folder/files.f,$(SIM_MODELS) $$folder/netlist.v $(CHECK_DIR)/sim_shift/scan_plan.sv sim/shift_tb.sv); \
	  python3 sim/netlist_fault.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --faults $$faults $(fault_scope) \
	    --output $$folder/netlist.v || exit 1; \
	  $(call simulate,$$folder/files.f,shift_tb,$(SIM_SEED)) > $$folder.log 2>&1; status=$$?; \
	  grep -E 'chain [0-9]+: dsp_data|shift_tb:' $$folder.log; \
	  ( $(call expect_failure,$$folder.log,$$faults) ) || exit 1; \
	done

sim_shift_description_fault: $(SIM_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECK_DIR)/sim_shift_description_fault
	python3 sim/description_fault.py --description $(SCAN_CHAINS) --faults $(SHIFT_DESCRIPTION_FAULT) \
	  --output $(CHECK_DIR)/sim_shift_description_fault/description.txt
	python3 sim/chain_plan.py --chains $(CHECK_DIR)/sim_shift_description_fault/description.txt \
	  --output $(CHECK_DIR)/sim_shift_description_fault/scan_plan.sv
	$(call file_list,$(CHECK_DIR)/sim_shift_description_fault/files.f,$(SIM_MODELS) $(SIM_NETLIST) \
	  $(CHECK_DIR)/sim_shift_description_fault/scan_plan.sv sim/shift_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_shift_description_fault/files.f,shift_tb,$(SIM_SEED)) \
	  > $(CHECK_DIR)/sim_shift_description_fault.log 2>&1; status=$$?; \
	  grep -E 'chain [0-9]+: dsp_data|shift_tb:' $(CHECK_DIR)/sim_shift_description_fault.log; \
	  $(call expect_failure,$(CHECK_DIR)/sim_shift_description_fault.log,$(SHIFT_DESCRIPTION_FAULT))

sim_xcheck: $(SIM_NETLIST)
	$(call file_list,$(CHECK_DIR)/sim_xcheck/rtl.f,$(SIM_MODELS) $(RTL_FILES) sim/xcheck_tb.sv)
	$(call file_list,$(CHECK_DIR)/sim_xcheck/netlist.f,$(SIM_MODELS) $(SIM_NETLIST) sim/xcheck_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_xcheck/rtl.f,xcheck_tb,$(SIM_SEED)) 2>&1 | tee $(CHECK_DIR)/sim_xcheck_rtl.log
	$(call simulate,$(CHECK_DIR)/sim_xcheck/netlist.f,xcheck_tb,$(SIM_SEED)) 2>&1 | tee $(CHECK_DIR)/sim_xcheck_netlist.log

sim_xcheck_fault:
	$(call file_list,$(CHECK_DIR)/sim_xcheck_fault/files.f,$(XCHECK_FAULT) sim/xcheck_tb.sv)
	$(call simulate,$(CHECK_DIR)/sim_xcheck_fault/files.f,xcheck_tb,$(SIM_SEED)) \
	  > $(CHECK_DIR)/sim_xcheck_fault.log 2>&1; status=$$?; grep -E 'unknown in|xcheck_tb:' $(CHECK_DIR)/sim_xcheck_fault.log; \
	  $(call expect_failure,$(CHECK_DIR)/sim_xcheck_fault.log,$(XCHECK_FAULT))

check_utilization:
	python3 scripts/check_utilization.py --def $(CHECK_DEF) --report $(CHECK_DIR)/utilization.rpt

# every density rule of the kit keeps a margin of a point
check_density:
	mkdir -p $(CHECK_DIR)
	klayout -zz -r scripts/measure_density.py -rd input=$(CHECK_GDS) -rd report=$(CHECK_DIR)/density.rpt \
	  -rd rules=$(DENSITY_RULES) -rd margin=$(DENSITY_MARGIN) -rd threads=8

# the stages after placement keep the spare and revision cells as placed; a
# metal change holds them against the database it started from
check_spares:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_spares.py --def $(CHECK_DEF) --reference $(SPARE_REFERENCE) \
	  --settings flow/settings.tcl $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_REVISION),--revision $(SPARE_REVISION)) | tee $(CHECK_DIR)/spares.rpt

check_hold_buffers:
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --report $(CHECK_DIR)/hold_buffers.rpt

# both corners run, and either fails the check
check_clock_tree:
	mkdir -p $(CHECK_DIR)
	status=0; for corner in slow fast; do \
	  rm -f $(CHECK_DIR)/clock_tree_$$corner.rpt; \
	  CHECK_DESIGN=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_REPORT=$(CHECK_DIR)/clock_tree_$$corner.rpt \
	    $(call layout,scripts/check_clock_tree.tcl) > $(CHECK_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/clock_tree_$$corner.rpt 2>/dev/null || { tail -3 $(CHECK_DIR)/clock_tree_$$corner.log; status=1; }; \
	done; exit $$status

# The kit's antenna deck made stricter, as the sign-off's notes for the kit
# give it: a diode counts for a net only where the metal up to the layer in
# question joins it. The deck is made from the kit's at run time; a ratio of
# up to 220 against the limit of 200 may stand.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(CHECK_DIR)/antenna_strict
ANTENNA_ALLOWED ?= 220

.PHONY: check_antenna_strict check_antenna_strict_cases

# $(call antenna_strict,GDS,FOLDER)
define antenna_strict
	rm -rf $(2)
	mkdir -p $(2)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(2)/strict.drc
	grep -q '"d" => diode, var =>' $(2)/strict.drc
	grep -q "put('has_diode', 0)" $(2)/strict.drc
	klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd topcell=olr_chip \
	  -rd report=$(abspath $(2))/strict.lyrdb > $(2)/strict.log 2>&1
	python3 scripts/antenna_report.py --report $(2)/strict.lyrdb --allowed $(ANTENNA_ALLOWED) --output $(2)/antenna.rpt
endef

check_antenna_strict:
	$(call antenna_strict,$(CHECK_GDS),$(ANTENNA_DIR))

# one gate within the allowance passes, and one far over it fails
check_antenna_strict_cases:
	$(call antenna_strict,tests/cases/antenna/within_allowance.gds,$(CHECK_DIR)/antenna_within)
	status=0; $(MAKE) --no-print-directory antenna_over_ratio > $(CHECK_DIR)/antenna_over.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(CHECK_DIR)/antenna_over.log,tests/cases/antenna/make_case.py)

.PHONY: antenna_over_ratio
antenna_over_ratio:
	$(call antenna_strict,tests/cases/antenna/over_ratio.gds,$(CHECK_DIR)/antenna_over)
