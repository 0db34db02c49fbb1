# the hard macro's margin between core and die edge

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
