# ============================================================================
# verif.mk: coverage and four-state checks of the testbench
# ============================================================================

.PHONY: coverage

coverage:
	bash scripts/coverage.sh
