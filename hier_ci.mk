# CI of the chip on the hard macro: the small cases of its own checks, its
# configuration's lock and design checks, its floorplan and placement with
# the floorplan check, and the early sign-off of the placed top

HIER_SIGNOFF_CONFIG ?= signoff/olr_chip_hier.toml
HIER_CI_DIR := $(BUILD_DIR)/hier_ci
HIER_CI_LEF := $(HIER_CI_DIR)/handoff/olr_core.lef
HIER_CI_VIEWS := $(foreach corner,slow typical fast,$(HIER_CI_DIR)/views/olr_core_$(corner).lib)
SIGNOFF_HIER_CI_DIR := $(BUILD_DIR)/signoff_hier_ci
SIGNOFF_HIER_EARLY_DIR := $(BUILD_DIR)/signoff_hier_early

.PHONY: hier_ci signoff_hier_design hier_ci_macro hier_ci_place signoff_hier_early

test: hier_ci

hier_ci: hier_check_cases signoff_hier_design hier_ci_place signoff_hier_early

# the macro's synthesized netlist stands for the final one that CI does not make
HIER_CI_MACRO_NETLIST := $(MACRO_DIR)/synth/olr_core.v

signoff_hier_design: hier_design macro_synth
	signoff run $(HIER_SIGNOFF_CONFIG) --only lock,design -D macro_netlist=$(HIER_CI_MACRO_NETLIST) \
	  --out $(SIGNOFF_HIER_CI_DIR)

# CI makes no hand-off of the macro. The abstract is written from the placed
# macro that CI builds anyway, because pins and stripes are final from the
# floorplan on and the abstract then differs from the hand-off's only in the
# pins' antenna figures. The timing views need the macro's sign-off
# extraction, so the top's flow reads views of the pins alone.
hier_ci_macro: macro_place
	mkdir -p $(dir $(HIER_CI_LEF))
	ABSTRACT_DB=$(MACRO_FLOW)/detail_place.odb ABSTRACT_LEF=$(HIER_CI_LEF) \
	  $(call layout,flow/abstract.tcl) > $(HIER_CI_DIR)/abstract.log 2>&1 || { tail -5 $(HIER_CI_DIR)/abstract.log; exit 1; }
	for corner in slow typical fast; do \
	  python3 scripts/pin_view.py --lef $(HIER_CI_LEF) --corner $$corner \
	    --output $(HIER_CI_DIR)/views/olr_core_$$corner.lib || exit 1; \
	done

# the stand-ins are given as old files, so that make does not try to make the
# hand-off that they replace
hier_ci_place: hier_ci_macro eco_sources
	HIER_MACRO_LEF=$(abspath $(HIER_CI_LEF)) HIER_MACRO_VIEWS=$(abspath $(HIER_CI_DIR)/views) \
	  $(MAKE) --no-print-directory MACRO_HANDOFF_DIR=$(HIER_CI_DIR)/handoff HIER_VIEWS="$(HIER_CI_VIEWS)" \
	  -o $(HIER_CI_LEF) $(addprefix -o ,$(HIER_CI_VIEWS)) hier_place
	$(MAKE) --no-print-directory HIER_MACRO_LEF=$(HIER_CI_LEF) -o $(HIER_CI_LEF) check_hier_floorplan

# without the macro's views the early run judges the top's constraints with
# the macro's RTL ports and no arcs ('signoff help early')
signoff_hier_early: hier_ci_place
	signoff run $(HIER_SIGNOFF_CONFIG) --early $(HIER_CHECK_FLOW)/place.def -D macro_netlist=$(HIER_CI_MACRO_NETLIST) \
	  --out $(SIGNOFF_HIER_EARLY_DIR)
