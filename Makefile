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
# project's own checks (scan shift, flat timing, targets, and the
# four-state simulation of both designs) follow on the
# same databases. Then the late change is taken into both final databases
# as an ECO (partition first), each ECO level gets its own sign-off run,
# scan shift, flat timing and drop check, and the hand-off views of both
# designs are written, with the pin order beside them (the tables under
# doc/ are copies). A level with no row in signoff/pending is run with the
# release bars. The own checks keep going past a miss.
signoff_run = if grep -Eq '^$(1):' signoff/pending; then signoff run signoff/$(1).toml; \
    else signoff run signoff/$(1).toml --release; fi

signoff: gds
	@status=0; \
	$(call signoff_run,fold_engine) || status=1; \
	$(call signoff_run,ccs_top) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	if $(MAKE) --no-print-directory eco; then \
	    $(call signoff_run,fold_engine_eco) || status=1; \
	    $(call signoff_run,ccs_top_eco) || status=1; \
	    $(MAKE) --no-print-directory checks-eco || status=1; \
	else status=1; fi; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory pin-order PINS_DIR=$(FLOW_BUILD)/views \
	    PINS_RUN_fold_engine="make signoff" PINS_RUN_ccs_top="make signoff" || status=1; \
	$(MAKE) --no-print-directory views VIEWS_FROM=eco || status=1; \
	exit $$status
