# the macro's timing views as the chip on the hard macro reads them: one view
# a corner, which the sign-off takes in every mode

HIER_VIEWS_DIR := $(BUILD_DIR)/hier/views
HIER_VIEW_MODES := $(MACRO_HANDOFF_MODES)
HIER_VIEW_CORNERS := $(MACRO_HANDOFF_CORNERS)
HIER_VIEWS := $(foreach corner,$(HIER_VIEW_CORNERS),$(HIER_VIEWS_DIR)/olr_core_$(corner).lib)
# a second argument stands in for the func late view
hier_view_file = $(MACRO_HANDOFF_DIR)/olr_core_$(1)_$(2)_$(3).lib
hier_view_sources = $(foreach mode,$(HIER_VIEW_MODES),$(foreach kind,early late,--$(kind) $(mode)=$(if \
  $(and $(2),$(filter func_late,$(mode)_$(kind))),$(2),$(call hier_view_file,$(mode),$(1),$(kind)))))
hier_view_read = sta -no_splash -exit <(echo "read_liberty $(1)")
# The top bounds three crossings with -ignore_clock_latency (spi_cs_n into
# clk, host_data[0] into the spi_sck chain head, rst_n into the spi_sck
# registers), and a view's setup arc counts the macro's own insertion of the
# capture clock in its favour. Those arcs take the latest insertion of their
# clock at the macro's registers at each corner, from the macro's integration
# notes (Hard macro olr_core, Clock, run r025), so that the bound holds flat.
HIER_VIEW_CLK_LATEST := slow=1.993 typical=1.306 fast=0.901
HIER_VIEW_SPI_LATEST := slow=2.363 typical=1.487 fast=1.002
hier_view_latest = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
# Against flat, the views read a few picoseconds optimistic on input setup
# and hold (up to 17 ps at the host and DSP inputs) and on jtag_tdo, where
# the top's wires load a pin that the views lump; every check and delay
# takes a guard of 20 ps.
HIER_VIEW_GUARD := 0.020
hier_view_crossings = --guard $(HIER_VIEW_GUARD) --crossing spi_cs_n=clk=$(call hier_view_latest,$(1),$(HIER_VIEW_CLK_LATEST)) \
  --crossing host_data[0]=spi_sck=$(call hier_view_latest,$(1),$(HIER_VIEW_SPI_LATEST)) \
  --crossing rst_n=spi_sck=$(call hier_view_latest,$(1),$(HIER_VIEW_SPI_LATEST))

.PHONY: hier_views hier_views_fault

hier_views: $(HIER_VIEWS)

# the merged view must also read in the timer
define hier_view_rule
$(HIER_VIEWS_DIR)/olr_core_$(1).lib: scripts/union_views.py \
  $(foreach mode,$(HIER_VIEW_MODES),$(foreach kind,early late,$(call hier_view_file,$(mode),$(1),$(kind))))
	mkdir -p $(HIER_VIEWS_DIR)
	python3 scripts/union_views.py $(call hier_view_sources,$(1)) $(call hier_view_crossings,$(1)) --name olr_core_$(1) \
	  --output $$@
	$(call hier_view_read,$$@) || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(HIER_VIEW_CORNERS),$(eval $(call hier_view_rule,$(corner))))

# each case edits a copy of the func late view at the slow corner, and the
# slow view made with it must fail
HIER_VIEW_FAULTS ?= $(sort $(wildcard tests/cases/hier_views/*.sed))
HIER_VIEW_FAULT_DIR := $(HIER_VIEWS_DIR)/faults
HIER_VIEW_FAULT_SOURCE := $(MACRO_HANDOFF_DIR)/olr_core_func_slow_late.lib
# and a crossing named where no such arc exists must fail too
HIER_VIEW_CROSSING_FAULT := tests/cases/hier_views/unknown_crossing.txt

hier_views_fault: scripts/union_views.py $(HIER_VIEW_FAULT_SOURCE)
	[ -n "$(HIER_VIEW_FAULTS)" ] || { echo "no fault cases in tests/cases/hier_views"; exit 1; }
	mkdir -p $(HIER_VIEW_FAULT_DIR)
	for fault in $(HIER_VIEW_FAULTS); do \
	  name=$(HIER_VIEW_FAULT_DIR)/$$(basename $$fault .sed); \
	  sed -f $$fault $(HIER_VIEW_FAULT_SOURCE) > $$name.lib || exit 1; \
	  if cmp -s $(HIER_VIEW_FAULT_SOURCE) $$name.lib; then echo "$$fault changes nothing"; exit 1; fi; \
	  python3 scripts/union_views.py $(call hier_view_sources,slow,$$name.lib) --name olr_core_slow \
	    --output $$name.union.lib > $$name.log 2>&1; status=$$?; \
	  grep -E 'FAIL' $$name.log; \
	  ( $(call expect_failure,$$name.log,$$fault) ) || exit 1; \
	done
	log=$(HIER_VIEW_FAULT_DIR)/unknown_crossing.log; \
	python3 scripts/union_views.py $(call hier_view_sources,slow) $$(grep -v '^#' $(HIER_VIEW_CROSSING_FAULT)) \
	  --name olr_core_slow --output $(HIER_VIEW_FAULT_DIR)/unknown_crossing.lib > $$log 2>&1; status=$$?; \
	$(call expect_failure,$$log,$(HIER_VIEW_CROSSING_FAULT))

# revision 2's design description with the macro among its macros, and the
# top's own flow constraints
HIER_DESIGN := $(BUILD_DIR)/hier/design.json
HIER_FLOW_SDC := constraints/olr_chip_hier/flow.sdc

.PHONY: hier_design

hier_design: $(HIER_DESIGN)

$(HIER_DESIGN): $(ECO_DESIGN)
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["macros"] = sorted(set(design["macros"]) | {"olr_core"}); design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(HIER_FLOW_SDC)
