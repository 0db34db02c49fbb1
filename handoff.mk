HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist jtag
HANDOFF_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(dir $(FUNC_SDC))$(mode).sdc)
HANDOFF_SOURCED_SDCS := $(sort $(shell sed -n 's/^source  *//p' $(HANDOFF_MODE_SDCS) 2>/dev/null))
HANDOFF_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
HANDOFF_MBIST_RTL := $(addprefix rtl/,olr_chip.sv olr_core.sv mbist_ctrl.sv mbist_engine.sv)

# files that the flow writes beside its databases; the chains are written
# just before their database, so they only wait for it
$(FLOW_DIR)/scan_chains.txt: | $(FLOW_DIR)/scan_stitch.odb ;
$(addprefix $(FLOW_DIR)/final.,v spef): $(FLOW_DIR)/final.odb ;

# each hand-off file and where it comes from
HANDOFF_SOURCES := \
  olr_chip.gds=$(FLOW_DIR)/final.gds \
  olr_chip.v=$(FLOW_DIR)/final.v \
  olr_chip.spef=$(FLOW_DIR)/final.spef \
  olr_chip_scan_chains.txt=$(HANDOFF_SCAN_CHAINS) \
  $(foreach sdc,$(HANDOFF_MODE_SDCS) $(HANDOFF_SOURCED_SDCS),$(sdc)=$(sdc))
HANDOFF_VIEWS := \
  olr_chip.lef=$(FLOW_DIR)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),olr_chip_$(corner).lib=$(FLOW_DIR)/final.odb) \
  olr_chip_mbist.txt=$(FLOW_DIR)/final.v
HANDOFF_ENTRIES := $(HANDOFF_SOURCES) $(HANDOFF_VIEWS)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(foreach entry,$(HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry)))))

.PHONY: handoff

handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.txt \
	  $(HANDOFF_ENTRIES)

# copies
define handoff_copy
$(HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(entry))))

# abstract and timing models, one session each
$(HANDOFF_DIR)/olr_chip.lef: flow/handoff.tcl $(FLOW_DIR)/final.odb $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(call layout,flow/handoff.tcl) 2>&1 | tee $(HANDOFF_LOGS)/lef.log

$(HANDOFF_DIR)/olr_chip_%.lib: flow/handoff.tcl flow/views/bondpad_70x70.lib $(FLOW_DIR)/final.odb \
  $(FLOW_DIR)/final.spef $(SDC_FILES) $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=$* HANDOFF_OUTPUT=$@ $(call layout,flow/handoff.tcl) 2>&1 | tee $(HANDOFF_LOGS)/$*.log

$(HANDOFF_DIR)/olr_chip_mbist.txt: scripts/mbist_description.py $(HANDOFF_MBIST_RTL) $(FLOW_DIR)/final.v
	mkdir -p $(dir $@)
	python3 scripts/mbist_description.py --rtl rtl --netlist $(FLOW_DIR)/final.v --output $@
