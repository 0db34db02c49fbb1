# the whole sign-off: the layout to GDS, the own checks (the gated units'
# proof against release 1.0 and the TAP's against release 1.1 among them), the
# command on the routed design, the functional workload's power beside the
# self-test's, then the hand-off views of that design; every step runs, and
# the target fails if any of them failed

SIGNOFF_FLAGS ?=
SIGNOFF_POWER_FUNC_DIR := $(BUILD_DIR)/signoff/power_func

.PHONY: signoff signoff_power_func

signoff: layout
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
