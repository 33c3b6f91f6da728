# ============================================================================
# ir.mk: static drop of the top with partition current at its joins
# ============================================================================

FLOW_BUILD ?= build
CHECKS_DIR ?= $(FLOW_BUILD)/checks
IR_DIR      = $(CHECKS_DIR)/ir
IR_THREADS ?= 3

# The top's final database, the power report of its sign-off run and the
# partition's own sign-off report, which gives the partition's power
IR_TOP_DB        ?= $(FLOW_BUILD)/ccs_top/9_final.odb
IR_POWER         ?= $(FLOW_BUILD)/signoff/ccs_top/power/instances.tsv
IR_ENGINE_REPORT ?= $(FLOW_BUILD)/signoff/fold_engine/report.json
IR_CONFIG        ?= signoff/ccs_top.toml

# Edit applied to the database in the session (bad cases)
IR_EDIT ?=

.PHONY: ir-top ir-joins ir-bad bad-ir_no_joins bad-ir_no_sources bad-ir_missing_power

# $(call ir_run,step)
define ir_run
	@mkdir -p $(IR_DIR)
	@set -o pipefail; IR_STEP=$(1) IR_OUT=$(IR_DIR) IR_DB=$(IR_TOP_DB) IR_POWER=$(IR_POWER) \
	    IR_INPUTS=$(IR_DIR)/inputs.tcl IR_EDIT="$(IR_EDIT)" \
	    openroad -exit -no_init -no_splash -threads $(IR_THREADS) scripts/ir_top.tcl 2>&1 \
	    | tee $(IR_DIR)/$(1).log | grep -E '^(Joins|Sources|Power|IR )'
endef

# Rows of the check: name, figure, limit, verdict and note, tab-separated
# in $(IR_DIR)/analysis.rows. Each net's voltages are kept beside them.
ir-top:
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_top.py $(IR_CONFIG) $(IR_ENGINE_REPORT) $(IR_DIR)/inputs.tcl
	$(call ir_run,analysis)

# Joins alone, for a database that has no power yet
ir-joins:
	$(call ir_run,joins)

bad-ir_no_joins:
	$(call expect_failure,ir_no_joins,ir-top,IR_EDIT=tests/cases/ir_bad/no_joins.tcl,\
	    Joins VSS u_eng2 +0 .*FAIL|IR TOP FAIL)

bad-ir_no_sources:
	$(call expect_failure,ir_no_sources,ir-top,IR_CONFIG=tests/cases/ir_bad/no_sources.toml,\
	    IR TOP FAIL: .*no_sources.toml gives no sources.VSS)

bad-ir_missing_power:
	$(call expect_failure,ir_missing_power,ir-top,IR_POWER=$(IR_DIR)/absent/instances.tsv,\
	    IR TOP FAIL: power report .*absent/instances.tsv is missing)

ir-bad: bad-ir_no_joins bad-ir_no_sources bad-ir_missing_power
