# The host's TopMetal2 over the hard macro: its straps at either offset that
# the integration notes allow and its fill, drawn into the routed macro and
# extracted as for the hand-off, then timed in every mode and corner. The
# bare case draws nothing and gives the hand-off's own parasitics, so that
# all cases are timed alike.

HOST_METAL_DIR ?= $(MACRO_DIR)/host_metal
HOST_METAL_CASES := bare straps shifted
HOST_METAL_DESIGN ?= $(MACRO_FLOW)/final.odb
HOST_METAL_DEF ?= $(MACRO_FLOW)/final.def
HOST_METAL_FILL ?= grounded
HOST_METAL_MODES ?= $(MACRO_HANDOFF_MODES)
HOST_METAL_CORNERS ?= $(MACRO_HANDOFF_CORNERS)
HOST_METAL_WIRE := $(HOST_METAL_DIR)/topmetal1_wire.rpt
HOST_METAL_SPEFS := $(foreach case,$(HOST_METAL_CASES),$(foreach corner,$(HOST_METAL_CORNERS),$(HOST_METAL_DIR)/$(case)/olr_core_$(corner).spef))

.PHONY: macro_host_metal check_macro_host_metal check_macro_host_metal_fault

macro_host_metal: $(HOST_METAL_SPEFS) $(HOST_METAL_WIRE)

# the flow's rules and the kit's three sets, then one file a corner
define host_metal_case
$(HOST_METAL_DIR)/$(1)/parasitics/flow.spef: flow/host_metal.tcl $(HOST_METAL_DESIGN) $(MACRO_HANDOFF_COMMON)
	mkdir -p $(HOST_METAL_DIR)/$(1)
	$(MACRO_HANDOFF_ENV) HOST_METAL_CASE=$(1) HOST_METAL_FILL=$(HOST_METAL_FILL) HOST_METAL_DESIGN=$(HOST_METAL_DESIGN) \
	  HOST_METAL_OUTPUT=$(HOST_METAL_DIR)/$(1) $(call layout,flow/host_metal.tcl) > $(HOST_METAL_DIR)/$(1)/host_metal.log 2>&1 \
	  || { tail -5 $(HOST_METAL_DIR)/$(1)/host_metal.log; exit 1; }

$(foreach corner,$(HOST_METAL_CORNERS),$(HOST_METAL_DIR)/$(1)/olr_core_$(corner).spef) &: scripts/corner_spef.py \
  $(HOST_METAL_DIR)/$(1)/parasitics/flow.spef $(MACRO_HANDOFF_COMMON)
	$(MACRO_HANDOFF_ENV) python3 scripts/corner_spef.py --folder $(HOST_METAL_DIR)/$(1)/parasitics --settings flow/settings.tcl \
	  --output $(HOST_METAL_DIR)/$(1)/olr_core_CORNER.spef --report $(HOST_METAL_DIR)/$(1)/corner_spef.rpt
endef
$(foreach case,$(HOST_METAL_CASES),$(eval $(call host_metal_case,$(case))))

$(HOST_METAL_WIRE): scripts/layer_wire_length.py $(HOST_METAL_DEF)
	python3 scripts/layer_wire_length.py --def $(HOST_METAL_DEF) --layer TopMetal1 --report $@

# $(call host_metal_timing,MODE,CORNER,SDC,SPEF,REPORT,LOG)
host_metal_timing = $(MACRO_HANDOFF_ENV) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(3) \
  TIMING_DESIGN=$(HOST_METAL_DESIGN) TIMING_SPEF=$(4) TIMING_REPORT=$(5) \
  $(call layout,scripts/host_metal_timing.tcl) > $(6) 2>&1

# every case, mode and corner runs, and any negative slack or missing
# report fails the check
check_macro_host_metal: macro_host_metal
	status=0; for case in $(HOST_METAL_CASES); do for mode in $(HOST_METAL_MODES); do for corner in $(HOST_METAL_CORNERS); do \
	  report=$(HOST_METAL_DIR)/$$case/timing/$${mode}_$$corner.rpt; rm -f $$report; mkdir -p $$(dirname $$report); \
	  $(call host_metal_timing,$$mode,$$corner,$(MACRO_SDC_DIR)/$$mode.sdc,$(HOST_METAL_DIR)/$$case/olr_core_$$corner.spef,$$report,$${report%.rpt}.log) \
	    || status=1; \
	  grep -E '^(FAIL|host_metal_timing)' $$report | sed "s/^/$$case $$mode $$corner: /" \
	    || { tail -3 $${report%.rpt}.log; echo "FAIL: no report for $$case $$mode $$corner"; status=1; }; \
	done; done; done; \
	python3 scripts/host_metal_summary.py --folder $(HOST_METAL_DIR) --cases $(HOST_METAL_CASES) \
	  --modes $(HOST_METAL_MODES) --corners $(HOST_METAL_CORNERS) --wire-report $(HOST_METAL_WIRE) \
	  --output $(HOST_METAL_DIR)/summary.rpt || status=1; \
	exit $$status

# Each case is a mode's constraints made tighter than the straps case's
# worst path, named MODE_CORNER_*.sdc, and must fail the timing check.
HOST_METAL_FAULTS ?= $(wildcard tests/cases/macro_host_metal/*.sdc)
HOST_METAL_FAULT_DIR := $(HOST_METAL_DIR)/faults

check_macro_host_metal_fault: $(foreach corner,$(HOST_METAL_CORNERS),$(HOST_METAL_DIR)/straps/olr_core_$(corner).spef)
	$(if $(HOST_METAL_FAULTS),,echo "FAIL: no fault case"; exit 1)
	mkdir -p $(HOST_METAL_FAULT_DIR)
	status=0; for case in $(HOST_METAL_FAULTS); do \
	  name=$$(basename $$case .sdc); mode=$${name%%_*}; corner=$${name#*_}; corner=$${corner%%_*}; \
	  report=$(HOST_METAL_FAULT_DIR)/$$name.rpt; rm -f $$report; \
	  ( status=0; $(call host_metal_timing,$$mode,$$corner,$$case,$(HOST_METAL_DIR)/straps/olr_core_$$corner.spef,$$report,$${report%.rpt}.log) \
	      || status=$$?; \
	    grep -E '^(FAIL|host_metal_timing)' $$report; \
	    $(call expect_failure,$$report,$$case) ) || status=1; \
	done; exit $$status
