# hand-off constraints of the hard macro: each mode's SDC as the timer holds it
# once the tree is built, in one file that reads without the sign-off's
# procedures, and its check against the sign-off's timing

MACRO_SDC_WORK := $(MACRO_HANDOFF_WORK)/sdc
MACRO_SDC_CHECKS := $(MACRO_HANDOFF_DIR)/check
MACRO_SDC_SIGNOFF := $(BUILD_DIR)/signoff/olr_core
MACRO_SDC_MODES := $(MACRO_HANDOFF_MODES)
MACRO_SDC_FILES := $(foreach mode,$(MACRO_SDC_MODES),$(MACRO_HANDOFF_DIR)/olr_core_$(mode).sdc)

# the libraries that the sign-off times each corner with: the flow
# platform's cells, whose timing differs from the kit's newer Liberty, and
# the kit's SRAMs
MACRO_SDC_SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
macro_sdc_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
macro_sdc_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach master,$(MACRO_SDC_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_$(call macro_sdc_sram_corner,$(1)).lib)

.PHONY: macro_handoff_sdc check_macro_sdc check_macro_sdc_faults

macro_handoff_sdc: $(MACRO_SDC_FILES)

# One session a mode and corner on the routed macro. The router's timer picks
# other reference registers than the sign-off's, so the session runs in
# openroad on the DEF. It reads the sign-off's libraries and parasitics,
# because with the hand-off's parasitics the register nearest the mean moves.
define macro_sdc_session
$(MACRO_SDC_WORK)/$(1)_$(2).sdc: scripts/handoff_sdc.tcl $(MACRO_FLOW)/final.def \
  $(MACRO_SDC_SIGNOFF)/parasitics/$(call macro_signoff_corner,$(2)).spef $(MACRO_SDC_DIR)/$(1).sdc \
  $(MACRO_HANDOFF_SDCS) flow/settings.tcl
	mkdir -p $(MACRO_SDC_WORK)
	SDC_MODE_FILE=$(MACRO_SDC_DIR)/$(1).sdc SDC_OUTPUT=$$@ SDC_DEF=$(MACRO_FLOW)/final.def \
	  SDC_SPEF=$(MACRO_SDC_SIGNOFF)/parasitics/$(call macro_signoff_corner,$(2)).spef \
	  SDC_LIBERTY="$(call macro_sdc_liberty,$(call macro_signoff_corner,$(2)))" \
	  openroad -no_splash -threads 4 -exit scripts/handoff_sdc.tcl > $(MACRO_SDC_WORK)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(MACRO_SDC_WORK)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(MACRO_SDC_MODES),$(foreach corner,$(MACRO_HANDOFF_CORNERS),$(eval $(call macro_sdc_session,$(mode),$(corner)))))

$(MACRO_HANDOFF_DIR)/olr_core_%.sdc: scripts/handoff_sdc.py $(foreach corner,$(MACRO_HANDOFF_CORNERS),$(MACRO_SDC_WORK)/%_$(corner).sdc)
	python3 scripts/handoff_sdc.py --mode $* --source $(MACRO_SDC_DIR)/$*.sdc --output $@ \
	  $(foreach corner,$(MACRO_HANDOFF_CORNERS),--corner $(corner)=$(MACRO_SDC_WORK)/$*_$(corner).sdc)

# every mode and corner in the installed timer, with no script of the project
# or of the sign-off; any miss fails. The sign-off's own timing run gives the
# endpoints it constrained (the slack records in timing/MODE/CORNER/sta.tsv)
# and its constraints as read (effective.sdc), which the check compares with
# its own. MACRO_SDC_CHECK_SPEF=$(MACRO_SDC_SIGNOFF)/parasitics/SIGNOFF_CORNER.spef
# times the sign-off's parasitics instead of the hand-off's.
MACRO_SDC_CHECK_MODES ?= $(MACRO_SDC_MODES)
MACRO_SDC_CHECK_CORNERS ?= $(MACRO_HANDOFF_CORNERS)
MACRO_SDC_CHECK_SDC ?= $(MACRO_HANDOFF_DIR)/olr_core_MODE.sdc
MACRO_SDC_CHECK_SPEF ?= $(MACRO_HANDOFF_DIR)/olr_core_CORNER.spef
MACRO_SDC_CHECK_REPORT ?= $(MACRO_SDC_CHECKS)/sdc.rpt
MACRO_SDC_CHECK_WORK ?= $(MACRO_SDC_WORK)/check
macro_sdc_check = python3 scripts/check_macro_sdc.py --modes $(MACRO_SDC_CHECK_MODES) \
  $(foreach corner,$(MACRO_SDC_CHECK_CORNERS),--corner $(corner)=$(call macro_signoff_corner,$(corner)) \
    $(foreach lib,$(call macro_sdc_liberty,$(call macro_signoff_corner,$(corner))),--liberty $(corner)=$(lib))) \
  --netlist $(MACRO_HANDOFF_DIR)/olr_core.v --spef $(MACRO_SDC_CHECK_SPEF) --sdc $(MACRO_SDC_CHECK_SDC) \
  --signoff $(MACRO_SDC_SIGNOFF) --work $(MACRO_SDC_CHECK_WORK) --report $(MACRO_SDC_CHECK_REPORT) --jobs 4

check_macro_sdc: scripts/check_macro_sdc.py $(MACRO_SDC_FILES)
	$(macro_sdc_check)

# each case edits a copy of the func SDC, and the check must fail on it at
# the slow corner, after it passes the unchanged copy. The cases take the
# sign-off's parasitics, on which the unchanged copy matches the sign-off, so
# that only the edit can fail them.
MACRO_SDC_FAULTS ?= $(sort $(wildcard tests/cases/macro_sdc/*.sed))
MACRO_SDC_FAULT_DIR := $(MACRO_SDC_WORK)/faults
macro_sdc_fault_check = $(MAKE) --no-print-directory check_macro_sdc MACRO_SDC_CHECK_MODES=func \
  MACRO_SDC_CHECK_CORNERS=slow MACRO_SDC_CHECK_SPEF=$(MACRO_SDC_SIGNOFF)/parasitics/SIGNOFF_CORNER.spef \
  MACRO_SDC_CHECK_SDC=$(1)/olr_core_MODE.sdc MACRO_SDC_CHECK_WORK=$(1) MACRO_SDC_CHECK_REPORT=$(1)/sdc.rpt

check_macro_sdc_faults: scripts/check_macro_sdc.py $(MACRO_HANDOFF_DIR)/olr_core_func.sdc
	[ -n "$(MACRO_SDC_FAULTS)" ] || { echo "no fault cases in tests/cases/macro_sdc"; exit 1; }
	rm -rf $(MACRO_SDC_FAULT_DIR)
	mkdir -p $(MACRO_SDC_FAULT_DIR)/unchanged
	cp $(MACRO_HANDOFF_DIR)/olr_core_func.sdc $(MACRO_SDC_FAULT_DIR)/unchanged/
	$(call macro_sdc_fault_check,$(MACRO_SDC_FAULT_DIR)/unchanged) > $(MACRO_SDC_FAULT_DIR)/unchanged.log 2>&1 \
	  || { grep -E '^FAIL|^check_macro_sdc:' $(MACRO_SDC_FAULT_DIR)/unchanged.log; exit 1; }
	echo "passed as expected: $(MACRO_HANDOFF_DIR)/olr_core_func.sdc"
	for fault in $(MACRO_SDC_FAULTS); do \
	  folder=$(MACRO_SDC_FAULT_DIR)/$$(basename $$fault .sed); \
	  mkdir -p $$folder; \
	  sed -f $$fault $(MACRO_HANDOFF_DIR)/olr_core_func.sdc > $$folder/olr_core_func.sdc || exit 1; \
	  if cmp -s $(MACRO_HANDOFF_DIR)/olr_core_func.sdc $$folder/olr_core_func.sdc; then echo "$$fault changes nothing"; exit 1; fi; \
	  $(call macro_sdc_fault_check,$$folder) > $$folder.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^check_macro_sdc:' $$folder.log; \
	  ( $(call expect_failure,$$folder.log,$$fault) ) || exit 1; \
	done
