SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD_DIR ?= build
RTL_LIST ?= rtl/files.f
FUNC_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc
CORE_SIZE ?= flow/core_size.tcl

SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
NETLIST := $(SYNTH_DIR)/olr_chip.v
SDC_FILES := $(sort $(wildcard $(dir $(FUNC_SDC))*.sdc $(dir $(FLOW_SDC))*.sdc))
RTL_FILES := $(wildcard $(shell cat $(RTL_LIST) 2>/dev/null) $(addprefix $(dir $(RTL_LIST)),$(shell cat $(RTL_LIST) 2>/dev/null)))

export FLOW_BUILD := $(FLOW_DIR)
export SYNTH_NETLIST := $(NETLIST)
export FUNC_SDC FLOW_SDC
export FLOW_CORE_SIZE := $(CORE_SIZE)

STAGES := floorplan scan_swap pdn global_place scan_stitch detail_place cts global_route detail_route final
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: synth core_size $(STAGES) report image check_floorplan place

synth: $(NETLIST)
$(NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(RTL_LIST),$(FUNC_SDC),$(SYNTH_DIR)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# the core is sized once from the first synthesis; make core_size sizes it again
core_size: $(NETLIST)
	python3 scripts/size_core.py --netlist $(NETLIST) --output $(CORE_SIZE)
$(CORE_SIZE): | $(NETLIST)
	python3 scripts/size_core.py --netlist $(NETLIST) --output $(CORE_SIZE)

# each stage reads the database of the one before
$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl $(NETLIST) $(CORE_SIZE) $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON)
$(FLOW_DIR)/pdn.odb: flow/pdn.tcl $(FLOW_DIR)/scan_swap.odb $(FLOW_COMMON)
$(FLOW_DIR)/global_place.odb: flow/global_place.tcl $(FLOW_DIR)/pdn.odb $(FLOW_COMMON)
$(FLOW_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/global_place.odb $(FLOW_COMMON)
$(FLOW_DIR)/detail_place.odb: flow/detail_place.tcl $(FLOW_DIR)/scan_stitch.odb $(FLOW_COMMON)
$(FLOW_DIR)/cts.odb: flow/cts.tcl $(FLOW_DIR)/detail_place.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/global_route.odb: flow/global_route.tcl $(FLOW_DIR)/cts.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/detail_route.odb: flow/detail_route.tcl $(FLOW_DIR)/global_route.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/final.odb: flow/final.tcl $(FLOW_DIR)/detail_route.odb $(SDC_FILES) $(FLOW_COMMON)

$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_DIR)
	$(call layout,flow/$*.tcl) 2>&1 | tee $(FLOW_DIR)/$*.log

$(STAGES): %: $(FLOW_DIR)/%.odb

report: $(FLOW_DIR)/reports/summary.rpt
$(FLOW_DIR)/reports/summary.rpt: flow/report.tcl $(FLOW_DIR)/detail_place.odb $(SDC_FILES) $(FLOW_COMMON)
	$(call layout,flow/report.tcl) 2>&1 | tee $(FLOW_DIR)/report.log

image: $(FLOW_DIR)/detail_place.png
$(FLOW_DIR)/detail_place.png: flow/image.tcl $(FLOW_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/detail_place.def \
	  openroad -exit flow/image.tcl 2>&1 | tee $(FLOW_DIR)/image.log

check_floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def \
	  --settings flow/settings.tcl --chains $(FLOW_DIR)/scan_chains.txt

place: report image check_floorplan

include tools/equiv.mk
include ci.mk
include checks.mk
