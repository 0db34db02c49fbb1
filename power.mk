# where the functional power goes, by class and unit, and how often each
# register group of the RTL is enabled in the same workload window

POWER_RUN ?= $(BUILD_DIR)/signoff/power_func
POWER_DIR := $(BUILD_DIR)/power
TYPICAL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
COVERAGE_DIR := $(POWER_DIR)/coverage
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: power_breakdown

power_breakdown: $(POWER_DIR)/breakdown.rst $(POWER_DIR)/enable_duty.rst

$(POWER_DIR)/clock_pin_slew.tsv: scripts/clock_pin_slew.tcl flow/settings.tcl $(POWER_RUN)/power/instances.tsv
	mkdir -p $(POWER_DIR)
	POWER_RUN=$(POWER_RUN) SLEW_OUTPUT=$@ $(call layout,scripts/clock_pin_slew.tcl) > $(POWER_DIR)/clock_pin_slew.log 2>&1

$(POWER_DIR)/breakdown.rst: scripts/power_breakdown.py $(POWER_DIR)/clock_pin_slew.tsv $(POWER_RUN)/power/instances.tsv
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --liberty $(TYPICAL_LIB) \
	  --slews $(POWER_DIR)/clock_pin_slew.tsv --output $@

# the package comes first, then the models of the pads, clock gate and SRAMs
$(COVERAGE_DIR)/bench.f: design.json
	mkdir -p $(COVERAGE_DIR)
	printf '%s\n' tb/olr_tb_pkg.sv sim/cell_models.sv sim/bondpad.v \
	  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/models/*.sv $(filter-out tb/olr_tb_pkg.sv,$(BENCH_SOURCES)) > $@

$(COVERAGE_DIR)/obj/bench: sim/coverage_window.cpp sim/cell_models.sv $(COVERAGE_DIR)/bench.f $(BENCH_SOURCES)
	$(call coverage_build,$(COVERAGE_DIR)/bench.f,olr_tb,sim/coverage_window.cpp,$(COVERAGE_DIR)/obj) \
	  > $(COVERAGE_DIR)/build.log 2>&1

# the window comes from a first run of the same workload
$(COVERAGE_DIR)/window.dat: $(COVERAGE_DIR)/obj/bench
	$< +test=workload > $(COVERAGE_DIR)/first.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "load_from_ns" {print $$3}' $(COVERAGE_DIR)/first.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "load_to_ns" {print $$3}' $(COVERAGE_DIR)/first.log); \
	test -n "$$from" -a -n "$$to" || { echo "the workload printed no load window"; exit 1; }; \
	$< +test=workload +window_from_ns=$$from +window_to_ns=$$to +coverage_output=$@ > $(COVERAGE_DIR)/window.log

$(POWER_DIR)/enable_duty.rst: scripts/enable_duty.py $(COVERAGE_DIR)/window.dat
	python3 scripts/enable_duty.py --coverage $(COVERAGE_DIR)/window.dat --root rtl --output $@
