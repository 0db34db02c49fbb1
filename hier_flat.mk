# timing of the chip on the hard macro with both levels linked: the top's and
# the macro's final netlists, each level's SPEF and the chip's own constraints,
# in every mode at every corner

HIER_FLAT_DIR := $(BUILD_DIR)/hier/flat
HIER_FLAT_TOP_NETLIST ?= $(BUILD_DIR)/hier/flow/final.v
HIER_FLAT_MACRO_NETLIST ?= $(BUILD_DIR)/macro/handoff/olr_core.v
HIER_FLAT_MACRO_SPEF_DIR ?= $(BUILD_DIR)/signoff/olr_core/parasitics
HIER_FLAT_TOP_SPEF_DIR ?= $(BUILD_DIR)/signoff/olr_chip_hier/parasitics
HIER_FLAT_MODES := func shift capture mbist jtag
HIER_FLAT_CORNERS := slow typical fast
HIER_FLAT_JOBS ?= 3
# a run on the synthesized top, before its layout is extracted, sets this to 1
HIER_FLAT_ALLOW_NO_TOP_SPEF ?= 0
# OpenSTA's own timer: the script walks paths with its inner sta:: commands,
# which the router lacks, and openroad links a flat database in which u_core
# is no instance for read_spef -path
HIER_FLAT_TIMER := sta -no_init -no_splash -threads 4 -exit

hier_signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typical,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
# the sign-off's extraction of the top, else the layout's own
hier_top_spef = $(firstword $(wildcard $(HIER_FLAT_TOP_SPEF_DIR)/$(call hier_signoff_corner,$(1)).spef \
  $(BUILD_DIR)/hier/flow/final_$(1).spef))

HIER_FLAT_SESSIONS := $(foreach mode,$(HIER_FLAT_MODES),$(foreach corner,$(HIER_FLAT_CORNERS),hier_flat_$(mode)_$(corner)))

.PHONY: hier_flat_timing hier_flat_sessions hier_flat_sdc $(HIER_FLAT_SESSIONS) hier_clock_tree hier_flat_table \
  hier_view_sdc hier_view_sessions $(HIER_VIEW_SESSIONS) \
  hier_flat_timing_fault hier_flat_spef_fault hier_clock_tree_fault hier_flat_faults \
  hier_check_hold_buffers hier_check_hold_buffers_fault hier_flat_checks hier_flat_table_fault

# the chip's constraints with the macro's inner names as the linked netlist holds them
hier_flat_sdc:
	for mode in $(HIER_FLAT_MODES); do \
	  python3 scripts/hier_flat_sdc.py --sdc constraints/$$mode.sdc --output $(HIER_FLAT_DIR)/sdc/$$mode || exit 1; \
	done

# $(call hier_flat_session,MODE,CORNER,SDC,OUT,MACRO VARIABLES[,TOP NETLIST]): one session; its
# result file tells how it ended, so the summary judges a failed session too
hier_flat_session = mkdir -p $(4); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
  FLAT_TOP_NETLIST=$(or $(6),$(HIER_FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(call hier_top_spef,$(2)) $(5) \
  $(HIER_FLAT_TIMER) scripts/hier_flat_timing.tcl > $(4)/session.log 2>&1 || tail -3 $(4)/session.log

hier_flat_macro = FLAT_MACRO_NETLIST=$(HIER_FLAT_MACRO_NETLIST) \
  FLAT_MACRO_SPEF=$(HIER_FLAT_MACRO_SPEF_DIR)/$(call hier_signoff_corner,$(1)).spef

$(HIER_FLAT_SESSIONS): hier_flat_sdc
	$(eval mode := $(word 3,$(subst _, ,$@)))
	$(eval corner := $(word 4,$(subst _, ,$@)))
	rm -f $(HIER_FLAT_DIR)/$(mode)_$(corner)/result.tsv
	$(call hier_flat_session,$(mode),$(corner),$(HIER_FLAT_DIR)/sdc/$(mode)/$(mode).sdc,$(HIER_FLAT_DIR)/$(mode)_$(corner),$(call hier_flat_macro,$(corner)))

hier_flat_sessions:
	$(MAKE) --no-print-directory -j$(HIER_FLAT_JOBS) $(HIER_FLAT_SESSIONS)

# The top timed with the macro's merged view, as the top's sign-off times it,
# for the port paths of the table. The top's SDCs source one another by the
# project's paths, so copies that source each other are made the same way.
HIER_VIEW_DIR ?= $(BUILD_DIR)/hier/views
HIER_TOP_SDC_ROOT ?= .
HIER_TOP_SDC_DIR ?= constraints/olr_chip_hier
HIER_VIEW_SESSIONS := $(foreach mode,$(HIER_FLAT_MODES),$(foreach corner,$(HIER_FLAT_CORNERS),hier_view_$(mode)_$(corner)))

hier_view_sdc:
	for mode in $(HIER_FLAT_MODES); do \
	  python3 scripts/hier_flat_sdc.py --root $(HIER_TOP_SDC_ROOT) --sdc $(HIER_TOP_SDC_ROOT)/$(HIER_TOP_SDC_DIR)/$$mode.sdc \
	    --output $(HIER_FLAT_DIR)/view/sdc/$$mode || exit 1; \
	done

$(HIER_VIEW_SESSIONS): hier_view_sdc
	$(eval mode := $(word 3,$(subst _, ,$@)))
	$(eval corner := $(word 4,$(subst _, ,$@)))
	rm -f $(HIER_FLAT_DIR)/view/$(mode)_$(corner)/result.tsv
	$(call hier_flat_session,$(mode),$(corner),$(HIER_FLAT_DIR)/view/sdc/$(mode)/$(mode).sdc,$(HIER_FLAT_DIR)/view/$(mode)_$(corner),FLAT_MACRO_VIEW=$(HIER_VIEW_DIR)/olr_core_$(corner).lib)

hier_view_sessions:
	$(MAKE) --no-print-directory -j$(HIER_FLAT_JOBS) $(HIER_VIEW_SESSIONS)

hier_flat_timing: hier_flat_sessions
	python3 scripts/hier_flat_summary.py --folder $(HIER_FLAT_DIR) --modes $(HIER_FLAT_MODES) \
	  --corners $(HIER_FLAT_CORNERS) --output $(HIER_FLAT_DIR)/summary.txt \
	  $(if $(filter 1,$(HIER_FLAT_ALLOW_NO_TOP_SPEF)),--allow-no-top-spef)

# insertion and skew from the clk port across both levels, the host's share,
# and the two shift clocks at the macro's pins, on the flat sessions
HIER_CLOCK_ARGS ?=
hier_clock_tree: hier_flat_sessions
	python3 scripts/hier_clock_tree.py --folder $(HIER_FLAT_DIR) --corners $(HIER_FLAT_CORNERS) \
	  --report $(HIER_FLAT_DIR)/clock_tree.txt $(HIER_CLOCK_ARGS)

# Bad cases: each check, run on its case, must fail with every message that
# the case expects.
HIER_FLAT_CASES := tests/cases/hier_flat
HIER_FLAT_FAULT_DIR := $(HIER_FLAT_DIR)/faults

# an SDC whose name inside the macro was not moved under u_core/, and one that
# leaves the TAP's registers without their clock, each against a good session
HIER_FLAT_SDC_CASES := $(HIER_FLAT_CASES)/unmatched_pin.sdc $(HIER_FLAT_CASES)/unclocked_tap.sdc
hier_flat_timing_fault: hier_flat_sdc
	for case in $(HIER_FLAT_SDC_CASES); do \
	  name=$$(basename $$case .sdc); \
	  rm -rf $(HIER_FLAT_FAULT_DIR)/$$name; \
	  $(call hier_flat_session,func,slow,$$case,$(HIER_FLAT_FAULT_DIR)/$$name/func_slow,$(call hier_flat_macro,slow)); \
	  status=0; python3 scripts/hier_flat_summary.py --folder $(HIER_FLAT_FAULT_DIR)/$$name --modes func \
	    --corners slow --output $(HIER_FLAT_FAULT_DIR)/$$name/summary.txt --allow-no-top-spef \
	    > $(HIER_FLAT_FAULT_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/$$name.log | cut -c1-200; \
	  ( $(call expect_failure,$(HIER_FLAT_FAULT_DIR)/$$name.log,$$case) ) || exit 1; \
	done

# the top's SPEF against its synthesis netlist, as a SPEF left from an older layout would be read
HIER_SYNTH_NETLIST ?= $(BUILD_DIR)/hier/synth/olr_chip.v
hier_flat_spef_fault: hier_flat_sdc
	rm -rf $(HIER_FLAT_FAULT_DIR)/stale_spef
	$(call hier_flat_session,func,slow,$(HIER_FLAT_DIR)/sdc/func/func.sdc,$(HIER_FLAT_FAULT_DIR)/stale_spef/func_slow,$(call hier_flat_macro,slow),$(HIER_SYNTH_NETLIST))
	status=0; python3 scripts/hier_flat_summary.py --folder $(HIER_FLAT_FAULT_DIR)/stale_spef --modes func \
	  --corners slow --output $(HIER_FLAT_FAULT_DIR)/stale_spef/summary.txt \
	  > $(HIER_FLAT_FAULT_DIR)/stale_spef.log 2>&1 || status=$$?; \
	grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/stale_spef.log | cut -c1-200; \
	$(call expect_failure,$(HIER_FLAT_FAULT_DIR)/stale_spef.log,$(HIER_FLAT_CASES)/stale_spef.txt)

# a copy of the good top with delay cells on its clock, and limits under the
# good run's own figures
hier_clock_tree_fault: hier_flat_sessions hier_flat_sdc
	rm -rf $(HIER_FLAT_FAULT_DIR)/clock_delay
	python3 $(HIER_FLAT_CASES)/clock_delay_case.py --netlist $(HIER_FLAT_TOP_NETLIST) \
	  --output $(HIER_FLAT_FAULT_DIR)/clock_delay/olr_chip.v
	for mode in func shift; do \
	  $(call hier_flat_session,$$mode,slow,$(HIER_FLAT_DIR)/sdc/$$mode/$$mode.sdc,$(HIER_FLAT_FAULT_DIR)/clock_delay/$${mode}_slow,$(call hier_flat_macro,slow),$(HIER_FLAT_FAULT_DIR)/clock_delay/olr_chip.v); \
	done
	status=0; python3 scripts/hier_clock_tree.py --folder $(HIER_FLAT_FAULT_DIR)/clock_delay --corners slow --modes func \
	  --report $(HIER_FLAT_FAULT_DIR)/clock_delay/clock_tree.txt > $(HIER_FLAT_FAULT_DIR)/clock_delay.log 2>&1 || status=$$?; \
	grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/clock_delay.log; \
	$(call expect_failure,$(HIER_FLAT_FAULT_DIR)/clock_delay.log,$(HIER_FLAT_CASES)/clock_delay_case.py)
	status=0; python3 scripts/hier_clock_tree.py --folder $(HIER_FLAT_DIR) --corners $(HIER_FLAT_CORNERS) \
	  --report $(HIER_FLAT_FAULT_DIR)/clock_tight_limits.txt $$(grep -v '^#' $(HIER_FLAT_CASES)/clock_tight_limits.txt) \
	  > $(HIER_FLAT_FAULT_DIR)/clock_tight_limits.log 2>&1 || status=$$?; \
	grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/clock_tight_limits.log; \
	$(call expect_failure,$(HIER_FLAT_FAULT_DIR)/clock_tight_limits.log,$(HIER_FLAT_CASES)/clock_tight_limits.txt)

# flat against hierarchical: worst slack by mode and corner, and the port
# paths on which the macro's view is optimistic or over 20 ps pessimistic
HIER_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/olr_chip_hier/report.json
hier_flat_table: hier_flat_sessions hier_view_sessions
	python3 scripts/hier_flat_table.py --flat $(HIER_FLAT_DIR) --view $(HIER_FLAT_DIR)/view \
	  --report $(HIER_SIGNOFF_REPORT) --modes $(HIER_FLAT_MODES) --corners $(HIER_FLAT_CORNERS) \
	  --output $(HIER_FLAT_DIR)/table.rst

# hold buffers of both levels, the top's pin delay cells counted
HIER_MACRO_DEF ?= $(BUILD_DIR)/macro/flow/final.def
HIER_TOP_DEF ?= $(BUILD_DIR)/hier/flow/final.def
HIER_MACRO_LEF ?= $(BUILD_DIR)/macro/handoff/olr_core.lef
hier_check_hold_buffers:
	python3 scripts/check_hold_buffers.py --def $(HIER_MACRO_DEF) --top-def $(HIER_TOP_DEF) \
	  --top-lef $(HIER_MACRO_LEF) --report $(HIER_FLAT_DIR)/hold_buffers.rpt

hier_check_hold_buffers_fault:
	mkdir -p $(HIER_FLAT_FAULT_DIR)
	status=0; $(MAKE) --no-print-directory hier_check_hold_buffers HIER_FLAT_DIR=$(HIER_FLAT_FAULT_DIR)/hold_top_heavy \
	  HIER_MACRO_DEF=$(HIER_FLAT_CASES)/hold_macro_light.def HIER_TOP_DEF=$(HIER_FLAT_CASES)/hold_top_heavy.def \
	  > $(HIER_FLAT_FAULT_DIR)/hold_top_heavy.log 2>&1 || status=$$?; \
	grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/hold_top_heavy.log; \
	$(call expect_failure,$(HIER_FLAT_FAULT_DIR)/hold_top_heavy.log,$(HIER_FLAT_CASES)/hold_top_heavy.def)

hier_flat_faults: hier_flat_timing_fault hier_flat_spef_fault hier_clock_tree_fault hier_flat_table_fault \
  hier_check_hold_buffers_fault

# every check runs, so that one miss hides no other
HIER_FLAT_CHECKS := hier_flat_timing hier_clock_tree hier_flat_table hier_check_hold_buffers
hier_flat_checks: hier_flat_sessions hier_view_sessions
	status=0; missed=""; \
	for check in $(HIER_FLAT_CHECKS); do \
	  $(MAKE) --no-print-directory -o hier_flat_sessions -o hier_view_sessions $$check || \
	    { status=1; missed="$$missed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "hier_flat_checks: missed:$$missed"; else echo "hier_flat_checks: pass"; fi; \
	exit $$status

# sessions written by hand in which the view is optimistic on one port
hier_flat_table_fault:
	mkdir -p $(HIER_FLAT_FAULT_DIR)
	status=0; python3 scripts/hier_flat_table.py --flat $(HIER_FLAT_CASES)/table/flat --view $(HIER_FLAT_CASES)/table/view \
	  --report $(HIER_FLAT_CASES)/table/report.json --modes func --corners slow \
	  --output $(HIER_FLAT_FAULT_DIR)/table/table.rst > $(HIER_FLAT_FAULT_DIR)/table.log 2>&1 || status=$$?; \
	grep -E '^FAIL|faults' $(HIER_FLAT_FAULT_DIR)/table.log; \
	$(call expect_failure,$(HIER_FLAT_FAULT_DIR)/table.log,$(HIER_FLAT_CASES)/table/view/func_slow/result.tsv)
