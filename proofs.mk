# proof of the reset releases that the macro's constraints time as multicycle
# paths, on the patched sources

PROOF_DIR := $(BUILD_DIR)/proofs
PROOF_FILES := proofs/reset_release.sh proofs/spi_release.sby proofs/tap_release.sby \
  proofs/spi_release_check.sv proofs/tap_release_check.sv
RESET_RELEASE_FAULTS ?= $(sort $(wildcard tests/cases/reset_release/*.sed))

.PHONY: proof_reset_release proof_reset_release_fault

proof_reset_release: eco_sources $(PROOF_FILES)
	mkdir -p $(PROOF_DIR)
	bash proofs/reset_release.sh $(ECO_SOURCES)/rtl $(PROOF_DIR)/reset_release 2>&1 \
	  | tee $(PROOF_DIR)/reset_release.log

# each case edits a copy of the patched sources, and the proof must fail on it
proof_reset_release_fault: eco_sources $(PROOF_FILES)
	[ -n "$(RESET_RELEASE_FAULTS)" ] || { echo "no fault cases in tests/cases/reset_release"; exit 1; }
	for fault in $(RESET_RELEASE_FAULTS); do \
	  folder=$(PROOF_DIR)/reset_release_fault/$$(basename $$fault .sed); \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r $(ECO_SOURCES)/rtl $$folder/rtl; \
	  sed -i -f $$fault $$folder/rtl/*.sv || exit 1; \
	  if diff -rq $(ECO_SOURCES)/rtl $$folder/rtl > /dev/null; then echo "$$fault changes nothing"; exit 1; fi; \
	  bash proofs/reset_release.sh $$folder/rtl $$folder/proof > $$folder.log 2>&1; status=$$?; \
	  grep -E 'Assert failed|reset release proof' $$folder.log; \
	  ( $(call expect_failure,$$folder.log,$$fault) ) || exit 1; \
	done

# proofs that mutants left by the bench change no pin of the macro, and the
# fault cases, mutants that the bench catches, on which each proof must fail
MUTANT_PROOFS ?= $(sort $(wildcard proofs/mutants/*.patch))
MUTANT_PROOF_FAULTS ?= $(sort $(wildcard tests/cases/mutant_proofs/*.patch))
MUTANT_PROOF_FILES := proofs/mutant_proof.py proofs/gated_to_enable.py proofs/mutant_models.sv

.PHONY: proof_mutants proof_mutants_fault

proof_mutants: eco_sources $(MUTANT_PROOF_FILES)
	[ -n "$(MUTANT_PROOFS)" ] || { echo "no proofs in proofs/mutants"; exit 1; }
	status=0; for case in $(MUTANT_PROOFS); do \
	  python3 proofs/mutant_proof.py --sources $(ECO_SOURCES)/rtl --case $$case \
	    --out $(PROOF_DIR)/mutants/$$(basename $$case .patch) || status=1; \
	done; exit $$status

proof_mutants_fault: eco_sources $(MUTANT_PROOF_FILES)
	[ -n "$(MUTANT_PROOF_FAULTS)" ] || { echo "no fault cases in tests/cases/mutant_proofs"; exit 1; }
	for fault in $(MUTANT_PROOF_FAULTS); do \
	  folder=$(PROOF_DIR)/mutants_fault/$$(basename $$fault .patch); \
	  mkdir -p $(PROOF_DIR)/mutants_fault; \
	  python3 proofs/mutant_proof.py --sources $(ECO_SOURCES)/rtl --case $$fault --out $$folder > $$folder.log 2>&1; \
	  status=$$?; \
	  grep -E 'mutant proof|Networks are' $$folder.log; \
	  ( $(call expect_failure,$$folder.log,$$fault) ) || exit 1; \
	done
