# the test command: model and check tests, the bench through the sign-off,
# the flow through placement with its checks, equivalence of the placed
# netlist, the early sign-off of the placed design, revision 2's bench on
# its patched sources, the hard macro's design description and its flow
# through placement, the proof behind the macro's reset-release exceptions, and
# the proofs of the macro's surviving mutants

SIGNOFF_CI_DIR := $(BUILD_DIR)/signoff_ci
SIGNOFF_EARLY_DIR := $(BUILD_DIR)/signoff_early
SIGNOFF_REV2_CI_DIR := $(BUILD_DIR)/signoff_rev2_ci
SIGNOFF_CORE_CI_DIR := $(BUILD_DIR)/signoff_core_ci
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test unit_tests signoff_bench signoff_early signoff_rev2_bench signoff_core_design

test: unit_tests signoff_bench place equiv signoff_early signoff_rev2_bench rev2_controller_checks rev2_bench_faults \
  signoff_core_design macro_place proof_reset_release proof_reset_release_fault proof_mutants proof_mutants_fault

unit_tests:
	python3 -m pytest -q tests
	bash tests/test_check_floorplan.sh
	bash tests/test_check_macro_clocks.sh
	$(MAKE) --no-print-directory check_antenna_strict_cases
	bash tests/test_check_spares.sh

signoff_bench:
	signoff run signoff/olr_chip.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)

signoff_early: $(FLOW_DIR)/detail_place.def
	signoff run signoff/olr_chip.toml --early $(FLOW_DIR)/detail_place.def --out $(SIGNOFF_EARLY_DIR)

signoff_rev2_bench: eco_sources
	signoff run signoff/olr_chip_rev2.toml --only lock,design,bench --out $(SIGNOFF_REV2_CI_DIR)

signoff_core_design: eco_sources
	signoff run signoff/olr_core.toml --only lock,design --out $(SIGNOFF_CORE_CI_DIR)
