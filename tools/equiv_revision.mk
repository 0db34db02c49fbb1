# sequential equivalence of the TAP against release 1.1's, from its own reset;
# the candidate's version field comes from tie cells, whose functions the
# checker takes from the cells' Liberty

REVISION_GOLDEN ?= 96a6b19
REVISION_DIR := $(BUILD_DIR)/equiv_revision
REVISION_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REVISION_FAULT ?= tests/cases/revision/version_bit_29_high.sed
revision_golden_parts := sync_2ff jtag_tap
revision_candidate_parts := sync_2ff revision_bits jtag_tap

.PHONY: equiv_revision equiv_revision_fault

# $(call revision_job,FOLDER,CANDIDATE_PATCH)
define revision_job
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	for part in $(revision_golden_parts); do \
	  git show $(REVISION_GOLDEN):rtl/$$part.sv > $(1)/in/golden_$$part.sv || exit 1; \
	done
	for part in $(revision_candidate_parts); do \
	  cp rtl/$$part.sv $(1)/in/candidate_$$part.sv; \
	done
	$(if $(2),sed -i -f $(2) $(1)/in/candidate_revision_bits.sv && ! cmp -s rtl/revision_bits.sv $(1)/in/candidate_revision_bits.sv)
	$(SYNTH) ref --top jtag_tap --lib $(REVISION_LIB) -o $(1)/in/golden.v \
	  $(foreach part,$(revision_golden_parts),$(1)/in/golden_$(part).sv) > $(1)/out/golden.log 2>&1
	$(SYNTH) --top jtag_tap --lib $(REVISION_LIB) --threads 4 --same-polarity -o $(1)/in/candidate.v \
	  $(foreach part,$(revision_candidate_parts),$(1)/in/candidate_$(part).sv) > $(1)/out/candidate.log 2>&1
	grep -q 'sg13g2_tiehi' $(1)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: 'jtag_tap'"; \
	  echo "verilog_design2_top: 'jtag_tap'"; \
	  echo "liberty_files: ['$(REVISION_LIB)']"; \
	  echo "registers: free"; \
	  echo "mode: reset"; \
	  echo "reset: {jtag_trst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "clock: ['jtag_tck']"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 4"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/equiv.log"; } > $(1)/job.yaml
endef

equiv_revision:
	$(call revision_job,$(REVISION_DIR)/jtag_tap)
	cd $$(realpath $(REVISION_DIR)/jtag_tap) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; echo "jtag_tap: $$(grep -h 'Verdict:' out/run.log | sed 's/.*Verdict: //' | cut -c1-160)"; exit $$status

# a candidate with bit 29 of the version moved to a tie-high cell must be told apart
equiv_revision_fault:
	$(call revision_job,$(REVISION_DIR)/fault,$(REVISION_FAULT))
	cd $$(realpath $(REVISION_DIR)/fault) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
	  status=$$?; grep -h "Verdict:" out/run.log | sed 's/.*Verdict: //' | cut -c1-160; \
	  $(call expect_failure,out/run.log,$(abspath $(REVISION_FAULT)))
