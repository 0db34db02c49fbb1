# The release's sign-off: the chip's revision 2 as in release 1.3, and the
# hard macro beside it. Both start from the same patched sources.
#
# The chip's part is revision 2, the metal-only change of release 1.2: the
# base layout rebuilt and held against release 1.2, the change applied to it
# and held against release 1.3, then its own checks, the command on the changed layout, the functional
# workload's power and the hand-off views of revision 2. Every step runs, and
# the target fails if any of them failed. The strict antenna deck takes longer
# than the rest and runs beside them.
#
# signoff_base is release 1.2's own sign-off of the base layout.

SIGNOFF_FLAGS ?=
SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func
REV2_SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func_rev2

# the own checks and views of revision 2 run in its build folder; its
# database is made by rev2.mk, never by the base flow's rules
REV2_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(REV2_DIR) RTL_LIST=$(ECO_RTL_LIST) \
  MBIST_RTL_DIR=$(ECO_SOURCES)/rtl SPARE_REFERENCE=$(FLOW_DIR)/final.def \
  SPARE_USED=$(REV2_FLOW)/rev2_spares.txt SPARE_REVISION=2 \
  HANDOFF_SIGNOFF_REPORT=$(BUILD_DIR)/signoff/olr_chip_rev2/report.json \
  -o $(REV2_FLOW)/final.odb -o $(REV2_FLOW)/final.gds -o $(REV2_FLOW)/detail_place.odb

.PHONY: signoff signoff_chip signoff_base signoff_power_func signoff_rev2_power_func rev2_own_checks rev2_handoff

rev2_own_checks:
	$(REV2_MAKE) own_checks check_macro_clocks

rev2_handoff:
	$(REV2_MAKE) handoff

# the macro's part logs to its own file, the chip on the macro follows the
# macro's sign-off, and the three verdict lines come last
signoff: layout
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

signoff_chip: layout
	status=0; \
	$(MAKE) check_base || status=1; \
	$(MAKE) eco_sources rev2_synth rev2_layout || exit 1; \
	$(MAKE) check_rev2 || status=1; \
	$(REV2_MAKE) check_antenna_strict > $(REV2_DIR)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) rev2_own_checks || status=1; \
	$(MAKE) own_check_faults || status=1; \
	signoff run signoff/olr_chip_rev2.toml $(SIGNOFF_FLAGS) | tee $(BUILD_DIR)/signoff_rev2.log || status=1; \
	$(MAKE) signoff_rev2_power_func || status=1; \
	$(MAKE) rev2_handoff || status=1; \
	wait $$antenna || status=1; \
	cat $(REV2_DIR)/checks/antenna_strict/antenna.rpt || status=1; \
	exit $$status

signoff_base: layout
	status=0; \
	$(MAKE) check_base || status=1; \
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
