# the framer core as a hard macro: revision 2's RTL without the pad ring, laid
# out by the chip's stages with the macro's own settings, floorplan and grid

MACRO_DIR := $(BUILD_DIR)/macro
MACRO_RTL_LIST := $(MACRO_DIR)/rtl_files.f
MACRO_SDC_DIR := constraints/olr_core

MACRO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(MACRO_DIR) RTL_LIST=$(MACRO_RTL_LIST) \
  DESIGN_TOP=olr_core FUNC_SDC=$(MACRO_SDC_DIR)/func.sdc FLOW_SDC=$(MACRO_SDC_DIR)/flow.sdc \
  SHIFT_SDC=$(MACRO_SDC_DIR)/shift.sdc CORE_SIZE=flow/macro/core_size.tcl FLOW_VARIANT=flow/macro \
  SEAL_RING=0 FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Activ" FINAL_INPUT=shift_eco

.PHONY: macro_sources macro_synth macro_core_size

# revision 2's sources less the chip's top
$(MACRO_RTL_LIST): $(ECO_DESIGN)
	mkdir -p $(dir $@)
	grep -v '/olr_chip\.sv$$' $(ECO_RTL_LIST) > $@

macro_sources: $(MACRO_RTL_LIST)

macro_synth: $(MACRO_RTL_LIST)
	$(MACRO_MAKE) synth

macro_core_size: macro_synth
	$(MACRO_MAKE) core_size

MACRO_FLOW := $(MACRO_DIR)/flow
.PHONY: macro_place macro_route macro_gds

macro_place: macro_synth
	$(MACRO_MAKE) detail_place

macro_route: macro_synth
	$(MACRO_MAKE) final

macro_gds: macro_synth
	$(MACRO_MAKE) gds layout_image

# supply feed points at the host's strap crossings, for the sign-off's drop
# analysis; the sign-off holds the committed copy equal to the one built here
MACRO_FEEDS := signoff/olr_core_feeds.toml
.PHONY: macro_feeds_built macro_feeds

macro_feeds_built: macro_route
	FLOW_VARIANT=flow/macro python3 scripts/feed_points.py --def $(MACRO_FLOW)/final.def \
	  --output $(MACRO_FLOW)/feeds.toml

macro_feeds: macro_feeds_built
	cp $(MACRO_FLOW)/feeds.toml $(MACRO_FEEDS)

# The macro's whole sign-off: its layout, own checks beside the command,
# their fault cases, the functional workload's power, the drop with the
# host's straps half a pitch away, the timing with the host's TopMetal2 over
# the macro, and the hand-off views and constraints with their checks. Every
# step runs, and the target fails if any of them failed.
MACRO_SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func_macro
.PHONY: macro_signoff macro_power_func

macro_signoff:
	$(MAKE) macro_gds macro_feeds_built
	status=0; \
	$(MAKE) macro_own_checks > $(MACRO_DIR)/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/olr_core.toml $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff_macro.log || status=1; \
	wait $$checks || status=1; \
	grep -E '^macro_own_checks:|^FAIL' $(MACRO_DIR)/own_checks.log || status=1; \
	$(MAKE) macro_own_check_faults || status=1; \
	$(MAKE) macro_power_func || status=1; \
	$(MAKE) macro_ir_shifted || status=1; \
	$(MAKE) check_macro_host_metal check_macro_host_metal_fault || status=1; \
	$(MAKE) proof_mutants proof_mutants_fault || status=1; \
	$(MAKE) -j3 macro_handoff && $(MAKE) check_macro_views check_macro_view_faults check_macro_sdc_faults || status=1; \
	exit $$status

macro_power_func:
	signoff run signoff/olr_core.toml --only power -D workload=test=workload -D power_mode=func \
	  -D power_from=load_from_ns -D power_to=load_to_ns \
	  --out $(MACRO_SIGNOFF_POWER_FUNC_DIR)
