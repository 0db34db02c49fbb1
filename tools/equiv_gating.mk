# sequential equivalence of the units whose registers went behind clock gates
# for power against the same units of release 1.0, from reset, with scan_en
# held low; the golden gets the scan_en port that release 1.1 added

GATING_GOLDEN ?= 682fa18
GATING_DIR := $(BUILD_DIR)/equiv_gating
GATING_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
GATING_UNITS := ra_ctrl interleaver
GATING_FAULT ?= tests/cases/gating/missed_schedule_load.sed
gating_parts_ra_ctrl := clock_gate ra_derive ra_table ra_ctrl
gating_parts_interleaver := clock_gate interleaver
gating_parts_mbist_ctrl := sync_2ff clock_gate mbist_engine mbist_ctrl

.PHONY: equiv_gating equiv_gating_unit equiv_gating_fault

# $(call gating_job,UNIT,FOLDER,CANDIDATE_PATCH)
define gating_job
	rm -rf $(2)
	mkdir -p $(2)/in $(2)/out
	for part in $(gating_parts_$(1)); do \
	  git show $(GATING_GOLDEN):rtl/$$part.sv > $(2)/in/golden_$$part.sv || exit 1; \
	  cp rtl/$$part.sv $(2)/in/candidate_$$part.sv; \
	done
	sed -i 's/^\(  input  logic *\)rst_n,$$/&\n  input  logic        scan_en,/' $(2)/in/golden_$(1).sv
	grep -q 'scan_en' $(2)/in/golden_$(1).sv
	$(if $(3),sed -i -f $(3) $(2)/in/candidate_$(1).sv && ! cmp -s rtl/$(1).sv $(2)/in/candidate_$(1).sv)
	$(SYNTH) ref --top $(1) --lib $(GATING_LIB) -o $(2)/in/golden.v \
	  $(foreach part,$(gating_parts_$(1)),$(2)/in/golden_$(part).sv) > $(2)/out/golden.log 2>&1
	$(SYNTH) --top $(1) --lib $(GATING_LIB) --threads 4 --same-polarity -o $(2)/in/candidate.v \
	  $(foreach part,$(gating_parts_$(1)),$(2)/in/candidate_$(part).sv) > $(2)/out/candidate.log 2>&1
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: ['$(GATING_LIB)']"; \
	  echo "registers: free"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: 4"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(2)/job.yaml
endef

equiv_gating:
	status=0; \
	for unit in $(GATING_UNITS); do \
	  $(MAKE) --no-print-directory equiv_gating_unit GATING_UNIT=$$unit || status=1; \
	done; \
	exit $$status

equiv_gating_unit:
	$(call gating_job,$(GATING_UNIT),$(GATING_DIR)/$(GATING_UNIT))
	cd $$(realpath $(GATING_DIR)/$(GATING_UNIT)) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; echo "$(GATING_UNIT): $$(grep -h 'Verdict:' out/run.log | sed 's/.*Verdict: //' | cut -c1-160)"; exit $$status

# a candidate whose schedule gate misses its load must be told apart
equiv_gating_fault:
	$(call gating_job,interleaver,$(GATING_DIR)/fault,$(GATING_FAULT))
	cd $$(realpath $(GATING_DIR)/fault) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; grep -h "Verdict:" out/run.log | sed 's/.*Verdict: //' | cut -c1-160; \
	  $(call expect_failure,out/run.log,$(abspath $(GATING_FAULT)))
