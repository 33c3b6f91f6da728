# ============================================================================
# verif.mk: coverage and four-state checks of the testbench
# ============================================================================

.PHONY: coverage four-state

coverage:
	bash scripts/coverage.sh

four-state:
	bash scripts/four_state.sh
