# the chip on the hard macro: the pad ring around the macro of release 1.5,
# with the top's own few cells in the rows between them

HIER_DIR := $(BUILD_DIR)/hier
HIER_FLOW := $(HIER_DIR)/flow
HIER_NETLIST := $(HIER_DIR)/synth/olr_chip.v
HIER_SDC ?= constraints/olr_chip_hier/flow.sdc
HIER_STAGES := floorplan pdn place route final
HIER_COMMON := flow/settings.tcl flow/common.tcl flow/hier/settings.tcl
HIER_ENV = FLOW_VARIANT=flow/hier FLOW_BUILD=$(HIER_FLOW) SYNTH_NETLIST=$(HIER_NETLIST) FLOW_SDC=$(HIER_SDC)

.PHONY: hier_synth $(addprefix hier_,$(HIER_STAGES))

# the top's netlist: revision 2's chip RTL with the macro as a cell of its views
hier_synth: $(HIER_NETLIST)
$(HIER_NETLIST): $(ECO_DESIGN) $(MACRO_HANDOFF_DIR)/olr_core.lef $(HIER_VIEWS)
	mkdir -p $(dir $@)
	$(call synthesize_top,olr_chip,$(firstword $(HIER_VIEWS)),$(ECO_DIR)/src/rtl/olr_chip.sv,$@) 2>&1 | tee $(HIER_DIR)/synth/synth.log

$(HIER_FLOW)/floorplan.odb: flow/hier/floorplan.tcl $(HIER_NETLIST) $(HIER_COMMON)
$(HIER_FLOW)/pdn.odb: flow/hier/pdn.tcl $(HIER_FLOW)/floorplan.odb $(HIER_COMMON)
$(HIER_FLOW)/place.odb: flow/hier/place.tcl $(HIER_FLOW)/pdn.odb $(HIER_SDC) $(HIER_COMMON)
$(HIER_FLOW)/route.odb: flow/hier/route.tcl $(HIER_FLOW)/place.odb $(HIER_SDC) $(HIER_COMMON)
$(HIER_FLOW)/final.odb: flow/hier/final.tcl $(HIER_FLOW)/route.odb $(HIER_SDC) $(HIER_COMMON)

$(HIER_FLOW)/%.odb:
	mkdir -p $(HIER_FLOW)
	$(HIER_ENV) $(call layout,flow/hier/$*.tcl) 2>&1 | tee $(HIER_FLOW)/$*.log

$(addprefix hier_,$(HIER_STAGES)): hier_%: $(HIER_FLOW)/%.odb

# gds: the routed top with the layouts of its cells, pads and the macro, fill
# by layer, then the seal ring
HIER_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Activ
HIER_FILL_GDS := $(foreach layer,$(HIER_FILL_LAYERS),$(HIER_FLOW)/fill/$(layer).gds)
.PHONY: hier_gds hier_image hier_layout

$(HIER_FLOW)/streamed.gds: scripts/merge_gds.py $(HIER_FLOW)/final.odb $(HIER_COMMON) $(MACRO_HANDOFF_DIR)/olr_core.gds
	FLOW_VARIANT=flow/hier klayout -zz -r scripts/merge_gds.py -rd design_def=$(HIER_FLOW)/final.def \
	  -rd settings=flow/settings.tcl -rd output=$@ 2>&1 | tee $(HIER_FLOW)/streamed.log

$(HIER_FLOW)/fill/%.gds: scripts/metal_fill.py $(HIER_FLOW)/streamed.gds
	mkdir -p $(dir $@)
	FLOW_VARIANT=flow/hier klayout -zz -r scripts/metal_fill.py -rd input=$(HIER_FLOW)/streamed.gds -rd output=$@ \
	  -rd design_def=$(HIER_FLOW)/final.def -rd settings=flow/settings.tcl \
	  -rd layers=$* > $(HIER_FLOW)/fill/$*.log 2>&1

$(HIER_FLOW)/filled.gds: scripts/join_gds.py $(HIER_FLOW)/streamed.gds $(HIER_FILL_GDS)
	klayout -zz -r scripts/join_gds.py -rd base=$(HIER_FLOW)/streamed.gds \
	  -rd extra="$(HIER_FILL_GDS)" -rd output=$@

# the seal ring's cell takes its width along y and its height along x
$(HIER_FLOW)/final.gds: $(HIER_FLOW)/filled.gds
	die_x=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(HIER_FLOW)/final.def); \
	die_y=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(HIER_FLOW)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$die_y -rd height=$$die_x \
	  -rd input=$< -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(HIER_FLOW)/sealring.log

hier_gds: $(HIER_FLOW)/final.gds

hier_image: $(HIER_FLOW)/final.png
$(HIER_FLOW)/final.png: flow/image.tcl $(HIER_FLOW)/final.odb
	FLOW_VARIANT=flow/hier QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(HIER_FLOW)/final.def \
	  openroad -exit flow/image.tcl 2>&1 | tee $(HIER_FLOW)/final_image.log

hier_layout: hier_gds hier_image

.PHONY: hier_antenna_strict chip_hier_signoff

hier_antenna_strict: $(HIER_FLOW)/final.gds
	$(call antenna_strict,$(HIER_FLOW)/final.gds,$(HIER_DIR)/checks/antenna_strict)

# The top's whole sign-off, after the macro's, whose PASS on the same GDS and
# RTL its levels check reads: the layout, the sign-off, the project's own
# checks and their fault cases, each recorded in the summary that the
# hand-off's manifest requires to pass, then the hand-off.
HIER_OWN_CHECKS ?= check_hier_floorplan check_hier_top_metal hier_drop_sum \
  hier_flat_checks hier_sim_checks hier_pin_loads hier_antenna_strict
HIER_OWN_FAULTS ?= hier_views_fault hier_check_cases check_hier_top_metal_fault hier_flat_faults \
  hier_sim_check_faults hier_pin_loads_fault
HIER_CHECKS_DIR := $(HIER_DIR)/checks

chip_hier_signoff:
	$(MAKE) hier_views hier_design hier_layout
	mkdir -p $(HIER_CHECKS_DIR)
	status=0; \
	$(MAKE) --no-print-directory hier_antenna_strict > $(HIER_CHECKS_DIR)/hier_antenna_strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/olr_chip_hier.toml $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff_hier.log || status=1; \
	: > $(HIER_OWN_SUMMARY); \
	for check in $(filter-out hier_antenna_strict,$(HIER_OWN_CHECKS)) $(HIER_OWN_FAULTS); do \
	  if $(MAKE) --no-print-directory HIER_FLOORPLAN_DEF=$(HIER_FLOW)/final.def $$check > $(HIER_CHECKS_DIR)/$$check.log 2>&1; then \
	    echo "check_hier $$check: pass" >> $(HIER_OWN_SUMMARY); \
	  else \
	    echo "check_hier $$check: fail" >> $(HIER_OWN_SUMMARY); status=1; \
	  fi; \
	done; \
	if wait $$antenna; then echo "check_hier hier_antenna_strict: pass" >> $(HIER_OWN_SUMMARY); \
	else echo "check_hier hier_antenna_strict: fail" >> $(HIER_OWN_SUMMARY); status=1; fi; \
	cat $(HIER_OWN_SUMMARY); \
	$(MAKE) --no-print-directory hier_handoff || status=1; \
	grep -h '^SIGNOFF ' $(BUILD_DIR)/signoff_hier.log || status=1; \
	exit $$status

# the macro's assumptions at its pins: at most 200 fF on each output, and a
# pad or the views' sg13g2_buf_2 driving each input (design review 17)
HIER_PIN_LOAD_LIMIT ?= 200
HIER_PIN_DRIVERS ?= sg13g2_buf_2 sg13g2_IOPadIn
HIER_PIN_LOAD_CASE := tests/cases/hier_pin_loads/tight_limits.txt
hier_pin_load_libs = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(HIER_DIR)/views/olr_core_slow.lib
hier_pin_loads = PIN_LOAD_CORNER=slow PIN_LOAD_LIBS="$(hier_pin_load_libs)" PIN_LOAD_NETLIST=$(HIER_FLOW)/final.v \
  PIN_LOAD_SPEF=$(BUILD_DIR)/signoff/olr_chip_hier/parasitics/slow_1p08V_125C.spef PIN_LOAD_LIMIT_FF=$(1) \
  PIN_LOAD_DRIVERS="$(2)" PIN_LOAD_REPORT=$(3) sta -no_splash -exit scripts/hier_pin_loads.tcl
.PHONY: hier_pin_loads hier_pin_loads_fault

hier_pin_loads:
	mkdir -p $(HIER_CHECKS_DIR)
	$(call hier_pin_loads,$(HIER_PIN_LOAD_LIMIT),$(HIER_PIN_DRIVERS),$(HIER_CHECKS_DIR)/pin_loads.rpt) \
	  | grep -v '^Warning' | tee $(HIER_CHECKS_DIR)/pin_loads.log
	grep -q '^hier_pin_loads: pass' $(HIER_CHECKS_DIR)/pin_loads.log

hier_pin_loads_fault:
	mkdir -p $(HIER_CHECKS_DIR)
	log=$(HIER_CHECKS_DIR)/pin_loads_fault.log; \
	$(call hier_pin_loads,$$(sed -n 's/^limit //p' $(HIER_PIN_LOAD_CASE)),$$(sed -n 's/^drivers //p' $(HIER_PIN_LOAD_CASE)),$(HIER_CHECKS_DIR)/pin_loads_fault.rpt) \
	  > $$log 2>&1; status=$$?; \
	$(call expect_failure,$$log,$(HIER_PIN_LOAD_CASE))
