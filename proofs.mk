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
