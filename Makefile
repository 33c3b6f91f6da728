# ============================================================================
# Makefile: build, test and sign-off entry points
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help test ci signoff

help:
	@echo "make test      the checks that CI runs on every landing"
	@echo "make model     the reference model's own tests"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off runs and own checks"

test: ci

ci:
	bash scripts/ci_checks.sh

# Both levels are built first, then each gets its full sign-off run, the
# partition first, because the top's check of levels reads its run. The
# project's own checks (scan shift, flat timing, targets) follow on the
# same databases.
signoff: gds
	@status=0; \
	signoff run signoff/fold_engine.toml || status=1; \
	signoff run signoff/ccs_top.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
