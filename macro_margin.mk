# the hard macro's margin between core and die edge, and its supply feeds

# Outside the core, a signal or clock wire may only run from its own pin to
# the core edge, within pin_entry_window of the pin. Supply wires are not
# judged.
MARGIN_DEF ?= $(MACRO_FLOW)/final.def
MARGIN_REPORT ?= $(MACRO_CHECK_DIR)/margin.rpt
MARGIN_CASES := tests/cases/macro_margin

.PHONY: macro_check_margin macro_check_margin_fault

macro_check_margin: export FLOW_VARIANT = flow/macro
macro_check_margin:
	mkdir -p $(dir $(MARGIN_REPORT))
	python3 scripts/check_margin.py --def $(MARGIN_DEF) --settings flow/settings.tcl --report $(MARGIN_REPORT)

# each bad case must fail with the messages that it expects
macro_check_margin_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	status=0; for case in $(MARGIN_CASES)/bad_*.def; do \
	  run=$(MACRO_FAULT_DIR)/margin_$$(basename $$case .def); \
	  ( status=0; $(MAKE) --no-print-directory macro_check_margin MARGIN_DEF=$$case \
	      MARGIN_REPORT=$$run.rpt > $$run.log 2>&1 || status=$$?; \
	    $(call expect_failure,$$run.log,$$case) ) || status=1; \
	done; exit $$status

# TopMetal1 holds signal and clock wire only in the corridor above the north
# pins; the bad case adds a segment in the west column to a copy of the DEF
TOP_LAYER_DEF ?= $(MACRO_FLOW)/final.def
TOP_LAYER_REPORT ?= $(MACRO_CHECK_DIR)/top_layer.rpt
TOP_LAYER_CASE := tests/cases/macro_checks/top_layer_case.py

.PHONY: macro_check_top_layer macro_check_top_layer_fault

macro_check_top_layer: export FLOW_VARIANT = flow/macro
macro_check_top_layer:
	mkdir -p $(dir $(TOP_LAYER_REPORT))
	python3 scripts/check_top_layer.py --def $(TOP_LAYER_DEF) --settings flow/settings.tcl --report $(TOP_LAYER_REPORT)

macro_check_top_layer_fault:
	mkdir -p $(MACRO_FAULT_DIR)
	python3 $(TOP_LAYER_CASE) --def $(TOP_LAYER_DEF) --output $(MACRO_FAULT_DIR)/top_layer_case.def
	status=0; $(MAKE) --no-print-directory macro_check_top_layer TOP_LAYER_DEF=$(MACRO_FAULT_DIR)/top_layer_case.def \
	  TOP_LAYER_REPORT=$(MACRO_FAULT_DIR)/top_layer_case.rpt > $(MACRO_FAULT_DIR)/top_layer_case.log 2>&1 || status=$$?; \
	  grep -E '^FAIL|faults' $(MACRO_FAULT_DIR)/top_layer_case.log; \
	  $(call expect_failure,$(MACRO_FAULT_DIR)/top_layer_case.log,$(TOP_LAYER_CASE))

# The host may place its straps at either offset that the integration notes
# allow, which swaps the two nets' feed points, so the drop is judged at the
# other one as well. The power check runs too, since the drop is taken at its
# power.
MACRO_FEEDS_SHIFTED := $(MACRO_FLOW)/feeds_shifted.toml
MACRO_IR_SHIFTED_DIR := $(BUILD_DIR)/signoff/ir_shifted_macro
MACRO_IR_FAULT_DIR := $(BUILD_DIR)/signoff/ir_one_point_macro
MACRO_IR_FAULT_CASE := tests/cases/macro_feeds/one_point.py

.PHONY: macro_feeds_shifted macro_ir_shifted macro_ir_shifted_fault

macro_feeds_shifted: macro_route
	FLOW_VARIANT=flow/macro python3 scripts/feed_points.py --def $(MACRO_FLOW)/final.def \
	  --half-pitch-shift --output $(MACRO_FEEDS_SHIFTED)

macro_ir_shifted: macro_feeds_shifted $(ECO_CORE_DESIGN)
	signoff run signoff/olr_core.toml $(SIGNOFF_FLAGS) --only power,ir -D feeds=$(MACRO_FEEDS_SHIFTED) --out $(MACRO_IR_SHIFTED_DIR)

# one of the shifted feed points of each net, which must fail the limit
macro_ir_shifted_fault: macro_feeds_shifted $(ECO_CORE_DESIGN)
	mkdir -p $(BUILD_DIR)/signoff
	python3 $(MACRO_IR_FAULT_CASE) --feeds $(MACRO_FEEDS_SHIFTED) --output $(MACRO_FLOW)/feeds_one_point.toml
	status=0; signoff run signoff/olr_core.toml $(SIGNOFF_FLAGS) --only power,ir -D feeds=$(MACRO_FLOW)/feeds_one_point.toml \
	  --out $(MACRO_IR_FAULT_DIR) > $(MACRO_IR_FAULT_DIR).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) +ir|^SIGNOFF' $(MACRO_IR_FAULT_DIR).log; \
	$(call expect_failure,$(MACRO_IR_FAULT_DIR).log,$(MACRO_IR_FAULT_CASE))
