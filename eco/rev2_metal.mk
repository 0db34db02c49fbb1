# Release 1.3's metal-only change on the release 1.2 base, and the checks that
# held the rebuilt base, revision 2 and the macro equal to releases 1.2, 1.3
# and 1.5. None of it is part of the build now. It runs at release 1.6
# (commit 3619373), where rev2.mk, eco.mk and hier.mk hold it and the flow
# scripts are those that made those layouts.

BASE_EXPECTED ?= eco/base_release12.txt
BASE_DEF ?= $(FLOW_DIR)/final.def
BASE_GDS ?= $(FLOW_DIR)/final.gds

# revision 2: a metal-only change on the release 1.2 database; spares are
# wired in, only the changed nets are routed again, and the metal fill is
# made again on the layers whose wiring changed

REV2_DIR := $(BUILD_DIR)/rev2
REV2_FLOW := $(REV2_DIR)/flow
BASE_SPARE_LIST := $(BUILD_DIR)/handoff/olr_chip_spare_cells.txt
REV2_ENV := FLOW_BUILD=$(REV2_FLOW) ECO_BASE_DB=$(FLOW_DIR)/final.odb SPARE_LIST=$(BASE_SPARE_LIST)

.PHONY: rev2_layout rev2_gds

# A used spare whose pin the held wiring covers is listed as blocked by the
# route, and the change is connected again without it, three times at most.
$(REV2_FLOW)/rev2_scratch.def: flow/rev2_connect.tcl flow/rev2_route.tcl $(FLOW_DIR)/final.odb \
  $(BASE_SPARE_LIST) $(FLOW_COMMON)
	mkdir -p $(REV2_FLOW)
	rm -f $(REV2_FLOW)/rev2_blocked_spares.txt $@
	for attempt in 1 2 3; do \
	  $(REV2_ENV) $(call layout,flow/rev2_connect.tcl) > $(REV2_FLOW)/rev2_connect.log 2>&1 || \
	    { tail -5 $(REV2_FLOW)/rev2_connect.log; exit 1; }; \
	  grep -E '^(spare |swap_|state_|reject_|tie cell|changed nets|  reset from)' $(REV2_FLOW)/rev2_connect.log; \
	  $(REV2_ENV) $(call layout,flow/rev2_route.tcl) > $(REV2_FLOW)/rev2_route.log 2>&1 && break; \
	  grep -E '^spare .* blocked|Error' $(REV2_FLOW)/rev2_route.log; \
	  grep -q 'blocked by held wiring' $(REV2_FLOW)/rev2_route.log || exit 1; \
	done; \
	test -f $@ && grep -E '^(held nets|routed nets)' $(REV2_FLOW)/rev2_route.log

$(REV2_FLOW)/rev2_route.def: scripts/splice_def.py $(REV2_FLOW)/rev2_scratch.def
	python3 scripts/splice_def.py --base $(REV2_FLOW)/rev2_connect.def --routed $(REV2_FLOW)/rev2_scratch.def \
	  --nets $(REV2_FLOW)/rev2_routed_nets.txt --output $@

$(REV2_FLOW)/final.odb: flow/rev2_final.tcl $(REV2_FLOW)/rev2_route.def $(SDC_FILES) $(FLOW_COMMON)
	$(REV2_ENV) $(call layout,flow/rev2_final.tcl) 2>&1 | tee $(REV2_FLOW)/final.log

$(REV2_FLOW)/changed_layers.txt: scripts/changed_layers.py $(REV2_FLOW)/final.odb
	python3 scripts/changed_layers.py --before $(FLOW_DIR)/final.def --after $(REV2_FLOW)/final.def \
	  --nets $(REV2_FLOW)/rev2_routed_nets.txt --output $@ | tee $(REV2_FLOW)/changed_layers.log

$(REV2_FLOW)/streamed.gds: scripts/merge_gds.py $(REV2_FLOW)/final.odb flow/settings.tcl
	klayout -zz -r scripts/merge_gds.py -rd design_def=$(REV2_FLOW)/final.def \
	  -rd settings=flow/settings.tcl -rd output=$@ 2>&1 | tee $(REV2_FLOW)/streamed.log

# fill of a changed layer is made again; every other layer keeps the base's
$(REV2_FLOW)/filled.gds: scripts/join_gds.py scripts/metal_fill.py $(REV2_FLOW)/streamed.gds \
  $(REV2_FLOW)/changed_layers.txt $(FILL_GDS)
	mkdir -p $(REV2_FLOW)/fill
	pids=""; \
	for layer in $(FILL_LAYERS); do \
	  if grep -qx $$layer $(REV2_FLOW)/changed_layers.txt; then \
	    echo "fill $$layer: made again"; \
	    klayout -zz -r scripts/metal_fill.py -rd input=$(REV2_FLOW)/streamed.gds \
	      -rd output=$(REV2_FLOW)/fill/$$layer.gds -rd design_def=$(REV2_FLOW)/final.def \
	      -rd settings=flow/settings.tcl -rd layers=$$layer > $(REV2_FLOW)/fill/$$layer.log 2>&1 & \
	    pids="$$pids $$!"; \
	  else \
	    echo "fill $$layer: kept from the base"; \
	    cp $(FLOW_DIR)/fill/$$layer.gds $(REV2_FLOW)/fill/$$layer.gds || exit 1; \
	  fi; \
	done > $(REV2_FLOW)/fill/fill.log; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(REV2_FLOW)/fill/fill.log; exit $$status
	klayout -zz -r scripts/join_gds.py -rd base=$(REV2_FLOW)/streamed.gds \
	  -rd extra="$(foreach layer,$(FILL_LAYERS),$(REV2_FLOW)/fill/$(layer).gds)" -rd output=$@

$(REV2_FLOW)/final.gds: $(REV2_FLOW)/filled.gds
	die_x=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(REV2_FLOW)/final.def); \
	die_y=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(REV2_FLOW)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$die_y -rd height=$$die_x \
	  -rd input=$< -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(REV2_FLOW)/sealring.log

$(REV2_FLOW)/final.png: flow/image.tcl $(REV2_FLOW)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REV2_FLOW)/final.def \
	  openroad -exit flow/image.tcl 2>&1 | tee $(REV2_FLOW)/final_image.log

rev2_gds: $(REV2_FLOW)/final.gds
rev2_layout: rev2_gds $(REV2_FLOW)/final.png

# revision 2 made again on the rebuilt base must equal release 1.3's
REV2_EXPECTED ?= eco/rev2_release13.txt
.PHONY: check_rev2
check_rev2:
	python3 scripts/check_base.py --def $(REV2_DIR)/flow/final.def --gds $(REV2_DIR)/flow/final.gds \
	  --expected $(REV2_EXPECTED) --report $(ECO_DIR)/rev2_check.rpt

# the base layout is read as it stands: make gds builds it first
check_base:
	python3 scripts/check_base.py --def $(BASE_DEF) --gds $(BASE_GDS) \
	  --expected $(BASE_EXPECTED) --report $(ECO_DIR)/base_check.rpt

# the macro of release 1.5, which the top takes as it is
MACRO_EXPECTED ?= eco/macro_release15.txt
.PHONY: check_macro_release

check_macro_release:
	mkdir -p $(HIER_DIR)
	python3 scripts/check_base.py --def $(MACRO_FLOW)/final.def --gds $(MACRO_FLOW)/final.gds \
	  --expected $(MACRO_EXPECTED) --report $(HIER_DIR)/macro_check.rpt

