# ============================================================================
# eco_tests.mk: test cases and testbench of the late change
# ============================================================================

FLOW_BUILD       ?= build
PYTHON           ?= python3
ECO_TESTS_TB_DIR := $(FLOW_BUILD)/eco/tb
ECO_TESTS_TB     := ccs_tb.sv ccs_tb_stream.sv ccs_tb_trace.sv

.PHONY: eco-tb eco-cases

# Frozen testbench with the +cases option, so that it reads eco/tests/cases
eco-tb:
	rm -rf $(ECO_TESTS_TB_DIR)
	mkdir -p $(ECO_TESTS_TB_DIR)
	cp $(addprefix tb/,$(ECO_TESTS_TB)) $(ECO_TESTS_TB_DIR)/
	patch --quiet --no-backup-if-mismatch -p2 -d $(ECO_TESTS_TB_DIR) < eco/tests/tb/case_folder.patch

eco-cases:
	$(PYTHON) eco/tests/make_cases.py --output eco/tests/cases
