# the project's own checks on the layout of the chip on the hard macro: the
# floorplan and the straps over the macro on a DEF, TopMetal2 over the macro
# on the GDS, and the two levels' drops added

HIER_CHECK_BUILD ?= $(BUILD_DIR)/hier
HIER_CHECK_FLOW ?= $(HIER_CHECK_BUILD)/flow
HIER_CHECK_DIR ?= $(HIER_CHECK_BUILD)/checks
HIER_CHECK_SETTINGS ?= flow/settings.tcl
HIER_MACRO_LEF ?= $(BUILD_DIR)/macro/handoff/olr_core.lef
HIER_FLOORPLAN_DEF ?= $(HIER_CHECK_FLOW)/place.def
HIER_FINAL_DEF ?= $(HIER_CHECK_FLOW)/final.def
HIER_FINAL_GDS ?= $(HIER_CHECK_FLOW)/final.gds
HIER_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/olr_chip_hier/report.json
HIER_MACRO_REPORT ?= $(BUILD_DIR)/signoff/olr_core/report.json
HIER_MACRO_SHIFTED_REPORT ?= $(BUILD_DIR)/signoff/ir_shifted_macro/report.json
# the GDS check needs KLayout's Python module, which the kit's scripts' Python has
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HIER_FLOORPLAN_CASES := tests/cases/hier_floorplan
HIER_FLOORPLAN_GOOD := $(addprefix $(HIER_FLOORPLAN_CASES)/,good.def good_shifted.def)
HIER_FLOORPLAN_FAULTS := $(filter-out $(HIER_FLOORPLAN_GOOD),$(wildcard $(HIER_FLOORPLAN_CASES)/*.def))
HIER_TOP_METAL_CASES := tests/cases/hier_top_metal
HIER_TOP_METAL_FAULTS := $(filter-out $(HIER_TOP_METAL_CASES)/good.txt,$(wildcard $(HIER_TOP_METAL_CASES)/*.txt))
HIER_DROP_CASES := tests/cases/hier_drop
HIER_DROP_FAULTS := $(wildcard $(HIER_DROP_CASES)/*.txt)

hier_floorplan_args = --settings $(HIER_CHECK_SETTINGS) --lef $(HIER_MACRO_LEF)
hier_case_args = --settings $(HIER_FLOORPLAN_CASES)/settings.tcl --lef $(HIER_FLOORPLAN_CASES)/macro.lef

.PHONY: hier_checks hier_check_cases check_hier_floorplan check_hier_floorplan_cases check_hier_top_metal \
  check_hier_top_metal_cases check_hier_top_metal_fault hier_drop_sum hier_drop_sum_cases

hier_checks: check_hier_floorplan check_hier_top_metal hier_drop_sum

# the small cases, which need no layout of the chip
hier_check_cases: check_hier_floorplan_cases check_hier_top_metal_cases hier_drop_sum_cases

check_hier_floorplan: $(HIER_FLOORPLAN_DEF) $(HIER_MACRO_LEF)
	python3 scripts/check_hier_floorplan.py --def $(HIER_FLOORPLAN_DEF) $(hier_floorplan_args) \
	  --report $(HIER_CHECK_DIR)/floorplan.rpt

# every good case passes and every bad case fails with its own messages
check_hier_floorplan_cases:
	mkdir -p $(HIER_CHECK_DIR)/floorplan_cases
	status=0; for case in $(HIER_FLOORPLAN_GOOD); do \
	  python3 scripts/check_hier_floorplan.py --def $$case $(hier_case_args) | tail -1 || status=1; \
	done; \
	for case in $(HIER_FLOORPLAN_FAULTS); do \
	  log=$(HIER_CHECK_DIR)/floorplan_cases/$$(basename $$case .def).log; \
	  ( python3 scripts/check_hier_floorplan.py --def $$case $(hier_case_args) > $$log 2>&1; status=$$?; \
	    $(call expect_failure,$$log,$$case) ) || status=1; \
	done; exit $$status

check_hier_top_metal: $(HIER_FINAL_GDS) $(HIER_FINAL_DEF) $(HIER_MACRO_LEF)
	$(LAYOUT_PYTHON) scripts/check_hier_top_metal.py --gds $(HIER_FINAL_GDS) --def $(HIER_FINAL_DEF) \
	  $(hier_floorplan_args) --report $(HIER_CHECK_DIR)/top_metal.rpt

# small layouts drawn from the good floorplan case, with and without a fault
check_hier_top_metal_cases:
	mkdir -p $(HIER_CHECK_DIR)/top_metal_cases
	status=0; for case in $(HIER_TOP_METAL_CASES)/good.txt $(HIER_TOP_METAL_FAULTS); do \
	  name=$$(basename $$case .txt); gds=$(HIER_CHECK_DIR)/top_metal_cases/$$name.gds; \
	  $(LAYOUT_PYTHON) scripts/hier_top_metal_fault.py --def $(HIER_FLOORPLAN_CASES)/good.def $(hier_case_args) \
	    --case $$case --output $$gds || { status=1; continue; }; \
	  if [ $$name = good ]; then \
	    $(LAYOUT_PYTHON) scripts/check_hier_top_metal.py --gds $$gds --def $(HIER_FLOORPLAN_CASES)/good.def \
	      $(hier_case_args) | tail -1 || status=1; \
	  else \
	    ( $(LAYOUT_PYTHON) scripts/check_hier_top_metal.py --gds $$gds --def $(HIER_FLOORPLAN_CASES)/good.def \
	        $(hier_case_args) > $${gds%.gds}.log 2>&1; status=$$?; \
	      $(call expect_failure,$${gds%.gds}.log,$$case) ) || status=1; \
	  fi; \
	done; exit $$status

# copies of the chip's GDS with each fault, which must fail the check
check_hier_top_metal_fault: $(HIER_FINAL_GDS) $(HIER_FINAL_DEF) $(HIER_MACRO_LEF)
	mkdir -p $(HIER_CHECK_DIR)/top_metal_faults
	status=0; for case in $(HIER_TOP_METAL_FAULTS); do \
	  name=$$(basename $$case .txt); gds=$(HIER_CHECK_DIR)/top_metal_faults/$$name.gds; \
	  $(LAYOUT_PYTHON) scripts/hier_top_metal_fault.py --def $(HIER_FINAL_DEF) $(hier_floorplan_args) \
	    --base $(HIER_FINAL_GDS) --case $$case --output $$gds || { status=1; continue; }; \
	  ( $(LAYOUT_PYTHON) scripts/check_hier_top_metal.py --gds $$gds --def $(HIER_FINAL_DEF) \
	      $(hier_floorplan_args) > $${gds%.gds}.log 2>&1; status=$$?; grep FAIL $${gds%.gds}.log | head -3; \
	    $(call expect_failure,$${gds%.gds}.log,$$case) ) || status=1; \
	  rm -f $$gds; \
	done; exit $$status

hier_drop_sum: $(HIER_SIGNOFF_REPORT) $(HIER_MACRO_REPORT) $(HIER_MACRO_SHIFTED_REPORT) $(HIER_FINAL_DEF)
	python3 scripts/hier_drop_sum.py --top $(HIER_SIGNOFF_REPORT) --macro $(HIER_MACRO_REPORT) \
	  --macro-shifted $(HIER_MACRO_SHIFTED_REPORT) --def $(HIER_FINAL_DEF) $(hier_floorplan_args) \
	  --report $(HIER_CHECK_DIR)/drop_sum.rpt

hier_drop_sum_cases:
	mkdir -p $(HIER_CHECK_DIR)/drop_cases
	status=0; python3 scripts/hier_drop_sum.py --top $(HIER_DROP_CASES)/top/report.json \
	  --macro $(HIER_DROP_CASES)/macro/report.json --macro-shifted $(HIER_DROP_CASES)/shifted/report.json \
	  --offset notes | tail -1 || status=1; \
	for case in $(HIER_DROP_FAULTS); do \
	  name=$$(basename $$case .txt); log=$(HIER_CHECK_DIR)/drop_cases/$$name.log; \
	  ( python3 scripts/hier_drop_sum.py --top $(HIER_DROP_CASES)/$$name/report.json \
	      --macro $(HIER_DROP_CASES)/macro/report.json --macro-shifted $(HIER_DROP_CASES)/shifted/report.json \
	      --offset shifted > $$log 2>&1; status=$$?; \
	    $(call expect_failure,$$log,$$case) ) || status=1; \
	done; exit $$status
