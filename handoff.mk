HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS := $(HANDOFF_DIR)/check
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist jtag
HANDOFF_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(dir $(FUNC_SDC))$(mode).sdc)
HANDOFF_SOURCED_SDCS := $(sort $(shell sed -n 's/^source  *//p' $(HANDOFF_MODE_SDCS) 2>/dev/null))
MBIST_RTL_DIR ?= rtl
HANDOFF_MBIST_RTL := $(addprefix $(MBIST_RTL_DIR)/,olr_chip.sv olr_core.sv jtag_tap.sv mbist_ctrl.sv mbist_engine.sv revision_bits.sv)
HANDOFF_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/olr_chip/report.json

# files that the flow writes beside its databases; the chains are written
# just before their database, so they only wait for it
$(FLOW_DIR)/scan_chains.txt: | $(FLOW_DIR)/scan_stitch.odb ;
$(addprefix $(FLOW_DIR)/final.,v spef): $(FLOW_DIR)/final.odb ;

# each hand-off file and where it comes from
HANDOFF_SOURCES := \
  olr_chip.gds=$(FLOW_DIR)/final.gds \
  olr_chip.v=$(FLOW_DIR)/final.v \
  $(foreach sdc,$(HANDOFF_MODE_SDCS) $(HANDOFF_SOURCED_SDCS),$(sdc)=$(sdc))
HANDOFF_VIEWS := \
  olr_chip.lef=$(FLOW_DIR)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),olr_chip_$(corner).spef=$(FLOW_DIR)/final.odb) \
  $(foreach corner,$(HANDOFF_CORNERS),olr_chip_$(corner).lib=$(FLOW_DIR)/final.odb) \
  olr_chip_scan_chains.txt=$(FLOW_DIR)/final.odb \
  olr_chip_mbist.txt=$(FLOW_DIR)/final.v \
  olr_chip_spare_cells.txt=$(FLOW_DIR)/final.odb
HANDOFF_ENTRIES := $(HANDOFF_SOURCES) $(HANDOFF_VIEWS)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(foreach entry,$(HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry)))))

.PHONY: handoff check_handoff check_handoff_lef check_handoff_timing

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: scripts/handoff_manifest.py $(HANDOFF_FILES) $(HANDOFF_CHECKS)/summary.rpt \
  $(FLOW_DIR)/final.odb
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --output $@ \
	  --signoff-report $(HANDOFF_SIGNOFF_REPORT) --check-report $(HANDOFF_CHECKS)/summary.rpt \
	  --database $(FLOW_DIR)/final.def \
	  $(HANDOFF_ENTRIES)

# copies
define handoff_copy
$(HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(entry))))

# abstract
$(HANDOFF_DIR)/olr_chip.lef: flow/handoff.tcl $(FLOW_DIR)/final.odb $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(call layout,flow/handoff.tcl) 2>&1 | tee $(HANDOFF_LOGS)/lef.log

# parasitics: the flow's rules and the kit's three sets, then one file a corner
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/olr_chip_$(corner).spef)

$(HANDOFF_WORK)/parasitics/flow.spef: flow/handoff.tcl $(FLOW_DIR)/final.odb $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=parasitics HANDOFF_OUTPUT=$(dir $@) $(call layout,flow/handoff.tcl) 2>&1 \
	  | tee $(HANDOFF_LOGS)/parasitics.log

$(HANDOFF_SPEFS) &: scripts/corner_spef.py $(HANDOFF_WORK)/parasitics/flow.spef
	python3 scripts/corner_spef.py --folder $(HANDOFF_WORK)/parasitics --settings flow/settings.tcl \
	  --output $(HANDOFF_DIR)/olr_chip_CORNER.spef --report $(HANDOFF_LOGS)/corner_spef.rpt

# timing models, one session each
$(HANDOFF_DIR)/olr_chip_%.lib: flow/handoff.tcl flow/views/bondpad_70x70.lib $(FLOW_DIR)/final.odb \
  $(HANDOFF_DIR)/olr_chip_%.spef $(SDC_FILES) $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_VIEW=$* HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(FUNC_SDC) HANDOFF_SPEF=$(HANDOFF_DIR)/olr_chip_$*.spef \
	  $(call layout,flow/handoff.tcl) 2>&1 | tee $(HANDOFF_LOGS)/$*.log

# chain and self-test descriptions
$(SCAN_CHAINS): scripts/scan_description.tcl $(FLOW_DIR)/final.odb $(SHIFT_SDC) $(SDC_FILES) $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	SCAN_DESIGN=$(FLOW_DIR)/final.odb SCAN_SDC=$(SHIFT_SDC) SCAN_OUTPUT=$@ \
	  $(call layout,scripts/scan_description.tcl) 2>&1 | tee $(HANDOFF_LOGS)/scan_chains.log

$(MBIST_DESCRIPTION): scripts/mbist_description.py $(HANDOFF_MBIST_RTL) $(FLOW_DIR)/final.v
	mkdir -p $(dir $@)
	python3 scripts/mbist_description.py --rtl $(MBIST_RTL_DIR) --netlist $(FLOW_DIR)/final.v --output $@

# spare list of the routed design, held against the placed one; it names
# the database as its source because the manifest takes a judged source
# (final.def) for a copy and compares their digests
#
# a metal change sets SPARE_USED to its used-spare file, SPARE_REVISION to
# its version and SPARE_REFERENCE to the database that it started from,
# because the clock tree and hold repair change every spare flop's nets
# after placement
SPARE_USED ?=
SPARE_REVISION ?=
SPARE_REFERENCE ?= $(FLOW_DIR)/detail_place.def
$(HANDOFF_DIR)/olr_chip_spare_cells.txt: scripts/check_spares.py $(FLOW_DIR)/final.odb $(FLOW_DIR)/detail_place.odb \
  flow/settings.tcl $(SPARE_USED)
	mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_spares.py --def $(FLOW_DIR)/final.def --reference $(SPARE_REFERENCE) \
	  --settings flow/settings.tcl $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(if $(SPARE_REVISION),--revision $(SPARE_REVISION)) --list $@ 2>&1 | tee $(HANDOFF_LOGS)/spare_cells.log

# each view opened once: the abstract against the GDS and the netlist, each
# model against the full chip at its corner
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/olr_chip.lef
HANDOFF_CHECK_GDS ?= $(HANDOFF_DIR)/olr_chip.gds
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/olr_chip.v
HANDOFF_CHECK_DESIGN ?= $(FLOW_DIR)/final.odb
HANDOFF_CHECK_MODEL ?= $(HANDOFF_DIR)/olr_chip_CORNER.lib
HANDOFF_CHECK_SPEF ?= $(HANDOFF_DIR)/olr_chip_CORNER.spef
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_CHECK_OUTPUT ?= dsp_data[0]
HANDOFF_CHECK_INPUT ?= host_data[0]
HANDOFF_CHECK_SDC ?= $(FUNC_SDC)

check_handoff: $(HANDOFF_CHECKS)/summary.rpt

$(HANDOFF_CHECKS)/summary.rpt: scripts/read_abstract.tcl scripts/check_handoff_lef.py scripts/check_handoff_timing.tcl \
  $(HANDOFF_DIR)/olr_chip.lef $(HANDOFF_DIR)/olr_chip.gds $(HANDOFF_DIR)/olr_chip.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/olr_chip_$(corner).lib $(HANDOFF_DIR)/olr_chip_$(corner).spef)
	rm -f $@
	$(MAKE) --no-print-directory check_handoff_lef check_handoff_timing
	cat $(HANDOFF_CHECKS)/lef.rpt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(corner).rpt) > $@

check_handoff_lef:
	mkdir -p $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/abstract.txt $(HANDOFF_CHECKS)/lef.rpt
	ABSTRACT_LEF=$(HANDOFF_CHECK_LEF) ABSTRACT_OUTPUT=$(HANDOFF_CHECKS)/abstract.txt \
	  $(call layout,scripts/read_abstract.tcl) > $(HANDOFF_CHECKS)/abstract.log 2>&1 \
	  || { tail -3 $(HANDOFF_CHECKS)/abstract.log; echo "FAIL: $(HANDOFF_CHECK_LEF) could not be read"; exit 1; }
	python3 scripts/check_handoff_lef.py --abstract $(HANDOFF_CHECKS)/abstract.txt --gds $(HANDOFF_CHECK_GDS) \
	  --netlist $(HANDOFF_CHECK_NETLIST) --report $(HANDOFF_CHECKS)/lef.rpt

# every corner runs, and any fails the check
check_handoff_timing:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
	  report=$(HANDOFF_CHECKS)/timing_$$corner.rpt; rm -f $$report; \
	  CHECK_CORNER=$$corner CHECK_DESIGN=$(HANDOFF_CHECK_DESIGN) CHECK_REPORT=$$report \
	    CHECK_MODEL=$(subst CORNER,$$corner,$(HANDOFF_CHECK_MODEL)) CHECK_SPEF=$(subst CORNER,$$corner,$(HANDOFF_CHECK_SPEF)) \
	    CHECK_LEF=$(HANDOFF_CHECK_LEF) CHECK_SDC=$(HANDOFF_CHECK_SDC) \
	    CHECK_OUTPUT='$(HANDOFF_CHECK_OUTPUT)' CHECK_INPUT='$(HANDOFF_CHECK_INPUT)' \
	    $(call layout,scripts/check_handoff_timing.tcl) > $(HANDOFF_CHECKS)/timing_$$corner.log 2>&1 || status=1; \
	  cat $$report 2>/dev/null || { tail -3 $(HANDOFF_CHECKS)/timing_$$corner.log; status=1; }; \
	done; exit $$status
