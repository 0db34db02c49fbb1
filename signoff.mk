# The release's sign-off: revision 2 of the chip and the hard macro, both
# laid out from the same patched sources, then the chip on the macro.
#
# The chip's part lays revision 2 out, runs its own checks and their fault
# cases, the command, the functional workload's power and its hand-off views.
# Every step runs, and the target fails if any of them failed. The strict
# antenna deck takes longer than the rest and runs beside them.
#
# signoff_base is release 1.2's own sign-off of the base layout of rtl/.

SIGNOFF_FLAGS ?=
SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func
REV2_SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func_rev2

# the own checks and views of revision 2 run in its build folder
REV2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) RTL_LIST=$(ECO_RTL_LIST) \
  MBIST_RTL_DIR=$(ECO_SOURCES)/rtl SPARE_REVISION=2 \
  HANDOFF_SIGNOFF_REPORT=$(BUILD_DIR)/signoff/olr_chip_rev2/report.json

.PHONY: signoff signoff_chip signoff_base signoff_power_func signoff_rev2_power_func rev2_own_checks rev2_handoff

rev2_own_checks:
	$(REV2_MAKE) own_checks check_macro_clocks

rev2_handoff:
	$(REV2_MAKE) handoff

# the macro's part logs to its own file, the chip on the macro follows the
# macro's sign-off, and the three verdict lines come last
signoff:
	$(MAKE) eco_sources
	status=0; \
	$(MAKE) macro_signoff > $(BUILD_DIR)/macro_signoff.log 2>&1 & macro=$$!; \
	$(MAKE) signoff_chip || status=1; \
	wait $$macro || status=1; \
	tail -n 40 $(BUILD_DIR)/macro_signoff.log; \
	$(MAKE) chip_hier_signoff > $(BUILD_DIR)/chip_hier_signoff.log 2>&1 || status=1; \
	tail -n 40 $(BUILD_DIR)/chip_hier_signoff.log; \
	grep -h '^SIGNOFF ' $(BUILD_DIR)/signoff_rev2.log $(BUILD_DIR)/signoff_macro.log $(BUILD_DIR)/signoff_hier.log \
	  || status=1; \
	[ $$(grep -h '^SIGNOFF ' $(BUILD_DIR)/signoff_rev2.log $(BUILD_DIR)/signoff_macro.log $(BUILD_DIR)/signoff_hier.log \
	  | wc -l) -eq 3 ] || status=1; \
	exit $$status

signoff_chip:
	status=0; \
	$(MAKE) eco_sources rev2_layout || exit 1; \
	$(REV2_MAKE) check_antenna_strict > $(REV2_DIR)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) rev2_own_checks || status=1; \
	$(REV2_MAKE) own_check_faults || status=1; \
	signoff run signoff/olr_chip_rev2.toml $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff_rev2.log || status=1; \
	$(MAKE) signoff_rev2_power_func || status=1; \
	$(MAKE) rev2_handoff || status=1; \
	wait $$antenna || status=1; \
	cat $(REV2_DIR)/checks/antenna_strict/antenna.rpt || status=1; \
	exit $$status

signoff_base: layout
	status=0; \
	$(MAKE) own_checks own_check_faults check_macro_clocks equiv_gating equiv_gating_fault \
	  equiv_revision equiv_revision_fault || status=1; \
	signoff run signoff/olr_chip.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff_power_func || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff_power_func:
	signoff run signoff/olr_chip.toml --only power -D workload=test=workload -D power_mode=func \
	  -D power_from=load_from_ns -D power_to=load_to_ns \
	  --out $(SIGNOFF_POWER_FUNC_DIR)

signoff_rev2_power_func:
	signoff run signoff/olr_chip_rev2.toml --only power -D workload=test=workload -D power_mode=func \
	  -D power_from=load_from_ns -D power_to=load_to_ns \
	  --out $(REV2_SIGNOFF_POWER_FUNC_DIR)
