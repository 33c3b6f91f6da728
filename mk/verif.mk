# ============================================================================
# verif.mk: coverage and four-state checks of the testbench
# ============================================================================

.PHONY: coverage four-state

# Line and branch coverage is the sign-off command's own check, with its
# exclusions in the sign-off configuration of each level.
coverage:
	signoff run signoff/ccs_top.toml --only coverage --out build/coverage/ccs_top
	signoff run signoff/fold_engine.toml --only coverage --out build/coverage/fold_engine

four-state:
	bash scripts/four_state.sh
