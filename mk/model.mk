# ============================================================================
# model.mk: reference model tests and test case generation
# ============================================================================

PYTHON ?= python3

.PHONY: model cases

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --output tests/cases
