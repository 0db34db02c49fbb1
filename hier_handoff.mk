# the hand-off of the chip on the hard macro: the whole chip's GDS, the final
# netlists and parasitics of both levels, an SDC for each mode that reads
# alone, the chain and MBIST descriptions at the chip's pins, and a manifest

HIER_HANDOFF_DIR := $(HIER_DIR)/handoff
HIER_SIGNOFF_DIR := $(BUILD_DIR)/signoff/olr_chip_hier
HIER_OWN_SUMMARY := $(HIER_DIR)/checks/summary.rpt
HIER_MODES := func shift capture mbist jtag
HIER_HANDOFF_CORNERS := slow=slow_1p08V_125C typical=typ_1p20V_25C fast=fast_1p32V_m40C
hier_handoff_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HIER_HANDOFF_CORNERS)))
HIER_HANDOFF_COPIES := \
  olr_chip_hier.gds=$(HIER_FLOW)/final.gds \
  olr_chip_hier.v=$(HIER_FLOW)/final.v \
  olr_core.v=$(MACRO_HANDOFF_DIR)/olr_core.v \
  $(foreach corner,slow typical fast,olr_chip_hier_$(corner).spef=$(HIER_SIGNOFF_DIR)/parasitics/$(call hier_handoff_corner,$(corner)).spef \
    olr_core_$(corner).spef=$(MACRO_HANDOFF_DIR)/olr_core_$(corner).spef) \
  olr_chip_hier_signoff.json=$(HIER_SIGNOFF_DIR)/report.json
# the SDCs are written with their sourced files in place, so the manifest
# names the script that writes them rather than a file that the sign-off read
HIER_HANDOFF_MADE := \
  $(foreach mode,$(HIER_MODES),olr_chip_hier_$(mode).sdc=scripts/inline_sdc.py) \
  olr_chip_hier_scan_chains.txt=$(HIER_FLOW)/final.v \
  olr_chip_hier_mbist.txt=$(HIER_FLOW)/final.v
HIER_HANDOFF_ENTRIES := $(HIER_HANDOFF_COPIES) $(HIER_HANDOFF_MADE)
HIER_HANDOFF_FILES := $(addprefix $(HIER_HANDOFF_DIR)/,$(foreach entry,$(HIER_HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry)))))

.PHONY: hier_handoff

hier_handoff: $(HIER_HANDOFF_DIR)/manifest.txt

$(HIER_HANDOFF_DIR)/manifest.txt: scripts/handoff_manifest.py $(HIER_HANDOFF_FILES) $(HIER_OWN_SUMMARY)
	python3 scripts/handoff_manifest.py --design olr_chip_hier --folder $(HIER_HANDOFF_DIR) --output $@ \
	  --signoff-report $(HIER_SIGNOFF_DIR)/report.json --check-report $(HIER_OWN_SUMMARY) \
	  --verdict-prefix "check_hier " --database $(HIER_FLOW)/final.def $(HIER_HANDOFF_ENTRIES)

define hier_handoff_copy
$(HIER_HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(HIER_HANDOFF_COPIES),$(eval $(call hier_handoff_copy,$(entry))))

$(HIER_HANDOFF_DIR)/olr_chip_hier_%.sdc: scripts/inline_sdc.py constraints/olr_chip_hier/%.sdc $(wildcard constraints/olr_chip_hier/*.sdc)
	python3 scripts/inline_sdc.py constraints/olr_chip_hier/$*.sdc --output $@
