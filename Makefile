SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD_DIR ?= build
RTL_LIST ?= rtl/files.f
FUNC_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc
SHIFT_SDC ?= constraints/shift.sdc
CORE_SIZE ?= flow/core_size.tcl
DESIGN_TOP ?= olr_chip

SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SDC_FILES := $(sort $(wildcard $(dir $(FUNC_SDC))*.sdc $(dir $(FLOW_SDC))*.sdc))
RTL_FILES := $(wildcard $(shell cat $(RTL_LIST) 2>/dev/null) $(addprefix $(dir $(RTL_LIST)),$(shell cat $(RTL_LIST) 2>/dev/null)))

export FLOW_BUILD := $(FLOW_DIR)
export SYNTH_NETLIST := $(NETLIST)
export FUNC_SDC FLOW_SDC SHIFT_SDC
export SYNTH_TOP := $(DESIGN_TOP)
export FLOW_CORE_SIZE := $(CORE_SIZE)

# a variant of the layout (the hard macro) has its own settings, read after
# the chip's, and its own script for a stage where the chip's does not serve
FLOW_VARIANT ?=
export FLOW_VARIANT
stage_tcl = $(or $(if $(FLOW_VARIANT),$(wildcard $(FLOW_VARIANT)/$(1).tcl)),flow/$(1).tcl)

STAGES := floorplan scan_swap pdn global_place spare_cells scan_stitch detail_place cts shift_hold global_route shift_setup detail_route eco tdo shift_eco final
# the stage that the final one reads: the chip's TDO stage, or the macro's
# round of repair in shift
export FINAL_INPUT ?= tdo
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(if $(FLOW_VARIANT),$(FLOW_VARIANT)/settings.tcl)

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
$(FLOW_DIR)/floorplan.odb: $(call stage_tcl,floorplan) $(NETLIST) $(CORE_SIZE) $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/scan_swap.odb: $(call stage_tcl,scan_swap) $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON)
$(FLOW_DIR)/pdn.odb: $(call stage_tcl,pdn) $(FLOW_DIR)/scan_swap.odb $(FLOW_COMMON)
$(FLOW_DIR)/global_place.odb: $(call stage_tcl,global_place) $(FLOW_DIR)/pdn.odb $(FLOW_COMMON)
$(FLOW_DIR)/spare_clusters.txt: scripts/spare_clusters.py scripts/check_floorplan.py $(FLOW_DIR)/global_place.odb flow/settings.tcl
	python3 scripts/spare_clusters.py --def $(FLOW_DIR)/global_place.def --output $@
$(FLOW_DIR)/spare_cells.odb: $(call stage_tcl,spare_cells) $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/spare_clusters.txt $(FLOW_COMMON)
$(FLOW_DIR)/scan_stitch.odb: $(call stage_tcl,scan_stitch) $(FLOW_DIR)/spare_cells.odb $(FLOW_COMMON)
$(FLOW_DIR)/detail_place.odb: $(call stage_tcl,detail_place) $(FLOW_DIR)/scan_stitch.odb $(FLOW_COMMON)
$(FLOW_DIR)/cts.odb: $(call stage_tcl,cts) $(FLOW_DIR)/detail_place.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/shift_hold.odb: $(call stage_tcl,shift_hold) $(FLOW_DIR)/cts.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/global_route.odb: $(call stage_tcl,global_route) $(FLOW_DIR)/shift_hold.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/shift_setup.odb: $(call stage_tcl,shift_setup) $(FLOW_DIR)/global_route.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/detail_route.odb: $(call stage_tcl,detail_route) $(FLOW_DIR)/shift_setup.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/eco.odb: $(call stage_tcl,eco) scripts/scale_spef.py $(FLOW_DIR)/detail_route.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/tdo.odb: $(call stage_tcl,tdo) $(FLOW_DIR)/eco.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/shift_eco.odb: $(call stage_tcl,shift_eco) scripts/scale_spef.py $(FLOW_DIR)/eco.odb $(SDC_FILES) $(FLOW_COMMON)
$(FLOW_DIR)/final.odb: $(call stage_tcl,final) $(FLOW_DIR)/$(FINAL_INPUT).odb $(SDC_FILES) $(FLOW_COMMON)

$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_DIR)
	$(call layout,$(call stage_tcl,$*)) 2>&1 | tee $(FLOW_DIR)/$*.log

$(STAGES): %: $(FLOW_DIR)/%.odb

report: $(FLOW_DIR)/reports/summary.rpt
$(FLOW_DIR)/reports/summary.rpt: flow/report.tcl $(FLOW_DIR)/detail_place.odb $(SDC_FILES) $(FLOW_COMMON)
	$(call layout,flow/report.tcl) 2>&1 | tee $(FLOW_DIR)/report.log

image: $(FLOW_DIR)/detail_place.png
$(FLOW_DIR)/detail_place.png: flow/image.tcl $(FLOW_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/detail_place.def \
	  openroad -exit flow/image.tcl 2>&1 | tee $(FLOW_DIR)/image.log

# both checks run, and either fails the target
check_floorplan: $(FLOW_DIR)/detail_place.odb
	status=0; \
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def \
	  --settings flow/settings.tcl --chains $(FLOW_DIR)/scan_chains.txt || status=1; \
	python3 scripts/check_spares.py --def $(FLOW_DIR)/detail_place.def --settings flow/settings.tcl || status=1; \
	exit $$status

place: report image check_floorplan

# gds: the routed design with its cells' layouts, fill by layer, then the seal ring
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ
SEAL_RING ?= 1
FILL_GDS := $(foreach layer,$(FILL_LAYERS),$(FLOW_DIR)/fill/$(layer).gds)

.PHONY: gds layout layout_image check_macro_clocks

$(FLOW_DIR)/streamed.gds: scripts/merge_gds.py $(FLOW_DIR)/final.odb flow/settings.tcl
	klayout -zz -r scripts/merge_gds.py -rd design_def=$(FLOW_DIR)/final.def \
	  -rd settings=flow/settings.tcl -rd output=$@ 2>&1 | tee $(FLOW_DIR)/streamed.log

$(FLOW_DIR)/fill/%.gds: scripts/metal_fill.py $(FLOW_DIR)/streamed.gds
	mkdir -p $(dir $@)
	klayout -zz -r scripts/metal_fill.py -rd input=$(FLOW_DIR)/streamed.gds -rd output=$@ \
	  -rd design_def=$(FLOW_DIR)/final.def -rd settings=flow/settings.tcl \
	  -rd layers=$* > $(FLOW_DIR)/fill/$*.log 2>&1

$(FLOW_DIR)/filled.gds: scripts/join_gds.py $(FLOW_DIR)/streamed.gds $(FILL_GDS)
	klayout -zz -r scripts/join_gds.py -rd base=$(FLOW_DIR)/streamed.gds \
	  -rd extra="$(FILL_GDS)" -rd output=$@

# the seal ring's cell takes its width along y and its height along x, so the
# die's sides are passed crosswise; a macro has none
ifeq ($(SEAL_RING),0)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/filled.gds
	cp $< $@
else
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/filled.gds
	die_x=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(FLOW_DIR)/final.def); \
	die_y=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(FLOW_DIR)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$die_y -rd height=$$die_x \
	  -rd input=$< -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(FLOW_DIR)/sealring.log
endif

gds: $(FLOW_DIR)/final.gds

layout_image: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: flow/image.tcl $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def \
	  openroad -exit flow/image.tcl 2>&1 | tee $(FLOW_DIR)/final_image.log

check_macro_clocks: $(FLOW_DIR)/final.odb
	python3 scripts/check_macro_clocks.py --def $(FLOW_DIR)/final.def

layout: gds layout_image check_macro_clocks

include tools/equiv.mk
include eco.mk
include ci.mk
include checks.mk
include signoff.mk
include handoff.mk
include power.mk
include tools/equiv_gating.mk
include tools/equiv_revision.mk
include rev2.mk
include macro.mk
include macro_handoff.mk
include macro_handoff_sdc.mk
include macro_checks.mk
include proofs.mk
include macro_margin.mk
include macro_host_metal.mk
include hier_views.mk
include hier.mk
include hier_sim.mk
include hier_checks.mk
include hier_ci.mk
include hier_handoff.mk
include hier_flat.mk
