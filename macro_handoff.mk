# the hard macro's hand-off: views of its routed layout, their checks and a
# manifest, made as the chip's are in handoff.mk

MACRO_HANDOFF_DIR := $(MACRO_DIR)/handoff
MACRO_HANDOFF_WORK := $(MACRO_DIR)/handoff_work
MACRO_HANDOFF_LOGS := $(MACRO_HANDOFF_DIR)/logs
MACRO_VIEW_CHECKS := $(MACRO_HANDOFF_DIR)/check
MACRO_HANDOFF_CONFIG := signoff/olr_core.toml
MACRO_HANDOFF_CORNERS := $(HANDOFF_CORNERS)
MACRO_HANDOFF_COMMON := flow/settings.tcl flow/common.tcl flow/macro/settings.tcl
MACRO_HANDOFF_ENV := FLOW_BUILD=$(MACRO_FLOW) FLOW_VARIANT=flow/macro FLOW_CORE_SIZE=flow/macro/core_size.tcl
MACRO_HANDOFF_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/olr_core/report.json
# each hand-off corner and the sign-off's name of it
MACRO_SIGNOFF_CORNERS := slow=slow_1p08V_125C typical=typ_1p20V_25C fast=fast_1p32V_m40C
macro_signoff_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,$(MACRO_SIGNOFF_CORNERS)))
MACRO_SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff/olr_core/parasitics
# the host's straps and fill over the macro, extracted by macro_host_metal.mk
MACRO_HANDOFF_HOST_CASE ?= $(MACRO_DIR)/host_metal/straps

# Two sets of parasitics: the sign-off's own, with nothing on TopMetal2, and
# those with the host's straps and fill at the densest raster. The early
# views hold the first and the late views the second, so that a host whose
# TopMetal2 lies anywhere between the two is covered at both ends. CORNER
# stands for the corner.
MACRO_HANDOFF_KINDS := early late
MACRO_HANDOFF_MODEL_SPEF_early ?= $(MACRO_HANDOFF_DIR)/olr_core_CORNER.spef
MACRO_HANDOFF_MODEL_SPEF_late ?= $(MACRO_HANDOFF_DIR)/olr_core_CORNER_host.spef
MACRO_HANDOFF_CLOCK_PORTS := clk spi_sck jtag_tck

# the sign-off's modes, each with its own file in the macro's constraints
MACRO_HANDOFF_MODES := $(shell sed -n '/^\[\[mode\]\]/,/^name/s/^name *= *"\(.*\)"$$/\1/p' $(MACRO_HANDOFF_CONFIG))
MACRO_HANDOFF_SDCS := $(sort $(wildcard $(MACRO_SDC_DIR)/*.sdc))
MACRO_HANDOFF_SOURCED_ALL := $(sort $(shell sed -n 's/^source  *//p' $(MACRO_HANDOFF_SDCS) 2>/dev/null))
MACRO_HANDOFF_SOURCED := $(filter-out /% $(MACRO_HANDOFF_SDCS),$(MACRO_HANDOFF_SOURCED_ALL))

MACRO_HANDOFF_MBIST_RTL := $(addprefix $(ECO_SOURCES)/rtl/,olr_core.sv jtag_tap.sv mbist_ctrl.sv mbist_engine.sv revision_bits.sv)

# each hand-off file and where it comes from
MACRO_HANDOFF_SOURCES := \
  olr_core.gds=$(MACRO_FLOW)/final.gds \
  olr_core.v=$(MACRO_FLOW)/final.v \
  $(foreach corner,$(MACRO_HANDOFF_CORNERS),olr_core_$(corner).spef=$(MACRO_SIGNOFF_PARASITICS)/$(call macro_signoff_corner,$(corner)).spef \
    olr_core_$(corner)_host.spef=$(MACRO_HANDOFF_HOST_CASE)/olr_core_$(corner).spef) \
  $(if $(wildcard $(MACRO_HANDOFF_SIGNOFF_REPORT)),olr_core_signoff.json=$(MACRO_HANDOFF_SIGNOFF_REPORT))
MACRO_HANDOFF_VIEWS := \
  olr_core.lef=$(MACRO_FLOW)/final.odb \
  $(foreach mode,$(MACRO_HANDOFF_MODES),olr_core_$(mode).sdc=$(MACRO_FLOW)/final.odb) \
  $(foreach mode,$(MACRO_HANDOFF_MODES),$(foreach corner,$(MACRO_HANDOFF_CORNERS),$(foreach kind,$(MACRO_HANDOFF_KINDS),\
    olr_core_$(mode)_$(corner)_$(kind).lib=$(MACRO_FLOW)/final.odb))) \
  olr_core_scan_chains.txt=$(MACRO_FLOW)/final.odb \
  olr_core_mbist.txt=$(MACRO_FLOW)/final.v \
  olr_core_spare_cells.txt=$(MACRO_FLOW)/final.odb
MACRO_HANDOFF_ENTRIES := $(MACRO_HANDOFF_SOURCES) $(MACRO_HANDOFF_VIEWS)
MACRO_HANDOFF_FILES := $(addprefix $(MACRO_HANDOFF_DIR)/,$(foreach entry,$(MACRO_HANDOFF_ENTRIES),$(firstword $(subst =, ,$(entry)))))
MACRO_HANDOFF_MODELS := $(foreach mode,$(MACRO_HANDOFF_MODES),$(foreach corner,$(MACRO_HANDOFF_CORNERS),$(foreach kind,$(MACRO_HANDOFF_KINDS),\
  $(MACRO_HANDOFF_DIR)/olr_core_$(mode)_$(corner)_$(kind).lib)))
MACRO_HANDOFF_SPEFS := $(foreach corner,$(MACRO_HANDOFF_CORNERS),$(MACRO_HANDOFF_DIR)/olr_core_$(corner).spef \
  $(MACRO_HANDOFF_DIR)/olr_core_$(corner)_host.spef)

.PHONY: macro_handoff macro_handoff_views check_macro_views check_macro_lef check_macro_timing \
  check_macro_view_faults

# the layout first, in its own make, then the views of what it holds
macro_handoff: macro_gds
	$(MAKE) --no-print-directory macro_handoff_views

macro_handoff_views: $(MACRO_HANDOFF_DIR)/manifest.txt

$(MACRO_HANDOFF_DIR)/manifest.txt: scripts/handoff_manifest.py $(MACRO_HANDOFF_FILES) $(MACRO_VIEW_CHECKS)/summary.rpt
	python3 scripts/handoff_manifest.py --design olr_core --folder $(MACRO_HANDOFF_DIR) --output $@ \
	  --signoff-report $(MACRO_HANDOFF_SIGNOFF_REPORT) --check-report $(MACRO_VIEW_CHECKS)/summary.rpt \
	  --verdict-prefix check_macro_ --database $(MACRO_FLOW)/final.def \
	  $(MACRO_HANDOFF_ENTRIES)

# copies
define macro_handoff_copy
$(MACRO_HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach entry,$(MACRO_HANDOFF_SOURCES),$(eval $(call macro_handoff_copy,$(entry))))

# abstract
$(MACRO_HANDOFF_DIR)/olr_core.lef: flow/handoff.tcl $(MACRO_FLOW)/final.odb $(MACRO_HANDOFF_COMMON)
	mkdir -p $(MACRO_HANDOFF_LOGS)
	$(MACRO_HANDOFF_ENV) HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(call layout,flow/handoff.tcl) > $(MACRO_HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -5 $(MACRO_HANDOFF_LOGS)/lef.log; exit 1; }

# each corner's parasitics with the clock ports' nets lumped, and with the
# other inputs' nets lumped
MACRO_HANDOFF_LUMPED := $(MACRO_HANDOFF_WORK)/lumped
define macro_handoff_lumped
$(MACRO_HANDOFF_LUMPED)/olr_core_$(1)_$(2)_clocks.spef: scripts/lump_port_nets.py $(subst CORNER,$(1),$(MACRO_HANDOFF_MODEL_SPEF_$(2)))
	mkdir -p $$(dir $$@)
	python3 scripts/lump_port_nets.py --spef $(subst CORNER,$(1),$(MACRO_HANDOFF_MODEL_SPEF_$(2))) --output $$@ \
	  $(MACRO_HANDOFF_CLOCK_PORTS) > $$@.log
$(MACRO_HANDOFF_LUMPED)/olr_core_$(1)_$(2)_inputs.spef: scripts/lump_port_nets.py $(subst CORNER,$(1),$(MACRO_HANDOFF_MODEL_SPEF_$(2)))
	mkdir -p $$(dir $$@)
	python3 scripts/lump_port_nets.py --spef $(subst CORNER,$(1),$(MACRO_HANDOFF_MODEL_SPEF_$(2))) --output $$@ \
	  --all-but $(MACRO_HANDOFF_CLOCK_PORTS) > $$@.log
endef
$(foreach corner,$(MACRO_HANDOFF_CORNERS),$(foreach kind,$(MACRO_HANDOFF_KINDS),$(eval $(call macro_handoff_lumped,$(corner),$(kind)))))

# timing views, one session for each mode, corner and kind
define macro_handoff_model
$(MACRO_HANDOFF_DIR)/olr_core_$(1)_$(2)_$(3).lib: flow/handoff.tcl scripts/timing_view.py $(MACRO_FLOW)/final.odb \
  $(MACRO_HANDOFF_LUMPED)/olr_core_$(2)_$(3)_clocks.spef $(MACRO_HANDOFF_LUMPED)/olr_core_$(2)_$(3)_inputs.spef \
  $(MACRO_SDC_DIR)/$(1).sdc $(MACRO_HANDOFF_SDCS) $(MACRO_HANDOFF_SOURCED) $(MACRO_HANDOFF_COMMON)
	mkdir -p $(MACRO_HANDOFF_LOGS)
	$(MACRO_HANDOFF_ENV) HANDOFF_VIEW=$(2) HANDOFF_KIND=$(3) HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$(MACRO_SDC_DIR)/$(1).sdc \
	  HANDOFF_LIBRARY=olr_core_$(1)_$(2)_$(3) HANDOFF_MODELS=$(MACRO_HANDOFF_WORK)/models/$(1)_$(2)_$(3) \
	  HANDOFF_CLOCKS_LUMPED_SPEF=$(MACRO_HANDOFF_LUMPED)/olr_core_$(2)_$(3)_clocks.spef \
	  HANDOFF_INPUTS_LUMPED_SPEF=$(MACRO_HANDOFF_LUMPED)/olr_core_$(2)_$(3)_inputs.spef \
	  $(call layout,flow/handoff.tcl) > $(MACRO_HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(MACRO_HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach mode,$(MACRO_HANDOFF_MODES),$(foreach corner,$(MACRO_HANDOFF_CORNERS),$(foreach kind,$(MACRO_HANDOFF_KINDS),\
  $(eval $(call macro_handoff_model,$(mode),$(corner),$(kind))))))

# chain and self-test descriptions at the macro's pins
$(MACRO_HANDOFF_DIR)/olr_core_scan_chains.txt: scripts/scan_description.tcl $(MACRO_FLOW)/final.odb \
  $(MACRO_SDC_DIR)/shift.sdc $(MACRO_HANDOFF_SDCS) $(MACRO_HANDOFF_SOURCED) $(MACRO_HANDOFF_COMMON)
	mkdir -p $(MACRO_HANDOFF_LOGS)
	$(MACRO_HANDOFF_ENV) SCAN_DESIGN=$(MACRO_FLOW)/final.odb SCAN_SDC=$(MACRO_SDC_DIR)/shift.sdc SCAN_OUTPUT=$@ \
	  $(call layout,scripts/scan_description.tcl) > $(MACRO_HANDOFF_LOGS)/scan_chains.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(MACRO_HANDOFF_LOGS)/scan_chains.log; exit 1; }

$(MACRO_HANDOFF_DIR)/olr_core_mbist.txt: scripts/mbist_description.py $(ECO_DESIGN) $(MACRO_HANDOFF_MBIST_RTL) $(MACRO_FLOW)/final.v
	mkdir -p $(dir $@)
	python3 scripts/mbist_description.py --rtl $(ECO_SOURCES)/rtl --netlist $(MACRO_FLOW)/final.v \
	  --design olr_core --prefix "" --output $@

# spare list of the routed macro, held against its placement; the macro is
# synthesized from revision 2's RTL, whose revision cells keep the names of the
# metal change, so the version field is judged against the revision as in its
# own check
$(MACRO_HANDOFF_DIR)/olr_core_spare_cells.txt: scripts/check_spares.py $(MACRO_FLOW)/final.odb \
  $(MACRO_FLOW)/detail_place.odb $(MACRO_HANDOFF_COMMON)
	mkdir -p $(MACRO_HANDOFF_LOGS)
	FLOW_VARIANT=flow/macro python3 scripts/check_spares.py --def $(MACRO_FLOW)/final.def \
	  --reference $(MACRO_FLOW)/detail_place.def --settings flow/settings.tcl --revision $(MACRO_REVISION) --list $@ \
	  2>&1 | tee $(MACRO_HANDOFF_LOGS)/spare_cells.log

# view checks: the abstract against the GDS and the database, and each
# model against the routed, extracted layout in its mode and corner
MACRO_VIEW_LEF ?= $(MACRO_HANDOFF_DIR)/olr_core.lef
MACRO_VIEW_GDS ?= $(MACRO_HANDOFF_DIR)/olr_core.gds
MACRO_VIEW_DEF ?= $(MACRO_FLOW)/final.def
MACRO_VIEW_DATABASE ?= $(MACRO_FLOW)/final.odb
MACRO_VIEW_MODEL ?= $(MACRO_HANDOFF_DIR)/olr_core_MODE_CORNER_KIND.lib
# each view kind is held to the layout timed with its own parasitics
MACRO_VIEW_SPEF_early ?= $(MACRO_HANDOFF_MODEL_SPEF_early)
MACRO_VIEW_SPEF_late ?= $(MACRO_HANDOFF_MODEL_SPEF_late)
MACRO_VIEW_MODES ?= $(MACRO_HANDOFF_MODES)
MACRO_VIEW_CORNERS ?= $(MACRO_HANDOFF_CORNERS)
MACRO_VIEW_KINDS ?= $(MACRO_HANDOFF_KINDS)
MACRO_VIEW_TIMING := $(foreach mode,$(MACRO_VIEW_MODES),$(foreach corner,$(MACRO_VIEW_CORNERS),$(foreach kind,$(MACRO_VIEW_KINDS),\
  $(mode)_$(corner)_$(kind))))

check_macro_views: $(MACRO_VIEW_CHECKS)/summary.rpt

$(MACRO_VIEW_CHECKS)/summary.rpt: scripts/check_macro_lef.py scripts/check_macro_timing.tcl scripts/check_macro_sdc.py \
  $(MACRO_HANDOFF_DIR)/olr_core.lef $(MACRO_HANDOFF_DIR)/olr_core.gds $(MACRO_HANDOFF_MODELS) $(MACRO_HANDOFF_SPEFS) \
  $(foreach mode,$(MACRO_HANDOFF_MODES),$(MACRO_HANDOFF_DIR)/olr_core_$(mode).sdc)
	rm -f $@
	$(MAKE) --no-print-directory check_macro_lef check_macro_timing check_macro_sdc
	cat $(MACRO_VIEW_CHECKS)/lef.rpt $(foreach check,$(MACRO_VIEW_TIMING),$(MACRO_VIEW_CHECKS)/timing_$(check).rpt) \
	  $(MACRO_VIEW_CHECKS)/sdc.rpt > $@

check_macro_lef:
	mkdir -p $(MACRO_VIEW_CHECKS)
	rm -f $(MACRO_VIEW_CHECKS)/lef.rpt
	$(MACRO_HANDOFF_ENV) python3 scripts/check_macro_lef.py --lef $(MACRO_VIEW_LEF) --gds $(MACRO_VIEW_GDS) \
	  --design $(MACRO_VIEW_DEF) --settings flow/settings.tcl --report $(MACRO_VIEW_CHECKS)/lef.rpt

# every mode, corner and view kind runs, and any fails the check: the late
# view on setup and latest clock-to-output, the early one on hold and earliest
# clock-to-output
check_macro_timing:
	mkdir -p $(MACRO_VIEW_CHECKS)
	$(if $(MACRO_VIEW_TIMING),,echo "FAIL: $(MACRO_HANDOFF_CONFIG) names no mode to check"; exit 1)
	status=0; for check in $(MACRO_VIEW_TIMING); do \
	  kind=$${check##*_}; rest=$${check%_*}; mode=$${rest%_*}; corner=$${rest##*_}; \
	  report=$(MACRO_VIEW_CHECKS)/timing_$$check.rpt; rm -f $$report; \
	  model=$(MACRO_VIEW_MODEL); model=$${model/MODE/$$mode}; model=$${model/CORNER/$$corner}; model=$${model/KIND/$$kind}; \
	  if [ $$kind = early ]; then spef=$(MACRO_VIEW_SPEF_early); else spef=$(MACRO_VIEW_SPEF_late); fi; spef=$${spef/CORNER/$$corner}; \
	  $(MACRO_HANDOFF_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_KIND=$$kind CHECK_SDC=$(MACRO_SDC_DIR)/$$mode.sdc \
	    CHECK_DESIGN=$(MACRO_VIEW_DATABASE) CHECK_SPEF=$$spef CHECK_MODEL=$$model CHECK_LEF=$(MACRO_VIEW_LEF) \
	    CHECK_REPORT=$$report $(call layout,scripts/check_macro_timing.tcl) > $(MACRO_VIEW_CHECKS)/timing_$$check.log 2>&1 \
	    || status=1; \
	  grep -E '^(FAIL|check_macro_timing|figures compared|largest)' $$report 2>/dev/null \
	    || { tail -3 $(MACRO_VIEW_CHECKS)/timing_$$check.log; echo "FAIL: no report for $$check"; status=1; }; \
	done; exit $$status

# each view check is seen to fail: the abstract check on the small cases'
# faulty abstracts and layout, after it passes their good one, and the timing
# check on copies of the routed macro's func views at the slow corner with
# arcs moved towards optimism, or beyond the tolerance
MACRO_VIEW_CASES := tests/cases/macro_views
MACRO_VIEW_LEF_FAULTS ?= $(filter-out %/abstract.lef,$(wildcard $(MACRO_VIEW_CASES)/*.lef))
MACRO_VIEW_GDS_FAULTS ?= $(MACRO_VIEW_CASES)/gds_topmetal2.txt
MACRO_VIEW_MODEL_FAULTS ?= $(addprefix $(MACRO_VIEW_CASES)/,late_optimistic.txt early_optimistic.txt arcs_pessimistic.txt)
MACRO_VIEW_FAULT_DIR := $(MACRO_DIR)/view_faults
macro_view_case_lef = $(MACRO_HANDOFF_ENV) python3 scripts/check_macro_lef.py --lef $(1) --gds $(2) \
  --design $(MACRO_VIEW_CASES)/design.def --settings flow/settings.tcl --report $(3)

check_macro_view_faults: scripts/check_macro_lef.py scripts/check_macro_timing.tcl scripts/liberty_fault.py \
  $(MACRO_HANDOFF_DIR)/olr_core_func_slow_early.lib $(MACRO_HANDOFF_DIR)/olr_core_func_slow_late.lib \
  $(MACRO_HANDOFF_DIR)/olr_core_slow.spef $(MACRO_HANDOFF_DIR)/olr_core_slow_host.spef $(MACRO_HANDOFF_DIR)/olr_core.lef
	rm -rf $(MACRO_VIEW_FAULT_DIR)
	mkdir -p $(MACRO_VIEW_FAULT_DIR)
	python3 $(MACRO_VIEW_CASES)/make_cases.py gds $(MACRO_VIEW_FAULT_DIR)/case.gds
	$(call macro_view_case_lef,$(MACRO_VIEW_CASES)/abstract.lef,$(MACRO_VIEW_FAULT_DIR)/case.gds,$(MACRO_VIEW_FAULT_DIR)/abstract.rpt) \
	  > $(MACRO_VIEW_FAULT_DIR)/abstract.log 2>&1 || { cat $(MACRO_VIEW_FAULT_DIR)/abstract.log; exit 1; }
	echo "passed as expected: $(MACRO_VIEW_CASES)/abstract.lef"
	for case in $(MACRO_VIEW_LEF_FAULTS); do \
	  log=$(MACRO_VIEW_FAULT_DIR)/$$(basename $$case .lef).log; \
	  $(call macro_view_case_lef,$$case,$(MACRO_VIEW_FAULT_DIR)/case.gds,$${log%.log}.rpt) > $$log 2>&1; status=$$?; \
	  ( $(call expect_failure,$$log,$$case) ) || exit 1; \
	done
	for case in $(MACRO_VIEW_GDS_FAULTS); do \
	  name=$(MACRO_VIEW_FAULT_DIR)/$$(basename $$case .txt); \
	  python3 $(MACRO_VIEW_CASES)/make_cases.py gds $$name.gds $$case; \
	  $(call macro_view_case_lef,$(MACRO_VIEW_CASES)/abstract.lef,$$name.gds,$$name.rpt) > $$name.log 2>&1; status=$$?; \
	  ( $(call expect_failure,$$name.log,$$case) ) || exit 1; \
	done
	for case in $(MACRO_VIEW_MODEL_FAULTS); do \
	  name=$(MACRO_VIEW_FAULT_DIR)/$$(basename $$case .txt); \
	  kind=$$(sed -n 's/^view \(early\|late\)$$/\1/p' $$case); \
	  [ -n "$$kind" ] || { echo "$$case names no view"; exit 1; }; \
	  python3 scripts/liberty_fault.py --liberty $(MACRO_HANDOFF_DIR)/olr_core_func_slow_$$kind.lib --faults $$case \
	    --output $$name/olr_core_func_slow_$$kind.lib || exit 1; \
	  $(MAKE) --no-print-directory check_macro_timing MACRO_VIEW_MODES=func MACRO_VIEW_CORNERS=slow MACRO_VIEW_KINDS=$$kind \
	    MACRO_VIEW_MODEL=$$name/olr_core_MODE_CORNER_KIND.lib MACRO_VIEW_CHECKS=$$name > $$name.log 2>&1; status=$$?; \
	  ( $(call expect_failure,$$name.log,$$case) ) || exit 1; \
	done
