# ============================================================================
# verif.mk: coverage, four-state and CI checks of the testbench
# ============================================================================

.PHONY: coverage four-state four-state-ccs_top four-state-ccs_top_eco eco-sources \
        ci-synth-eco-fold_engine ci-synth-eco-ccs_top

# Line and branch coverage is the sign-off command's own check, with its
# exclusions in the sign-off configuration of each level.
coverage:
	signoff run signoff/ccs_top.toml --only coverage --out build/coverage/ccs_top
	signoff run signoff/fold_engine.toml --only coverage --out build/coverage/fold_engine

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

four-state: four-state-ccs_top four-state-ccs_top_eco

four-state-ccs_top:
	bash scripts/four_state.sh ccs_top

four-state-ccs_top_eco: $(ECO_BUILD)/rtl.stamp
	bash scripts/four_state.sh ccs_top_eco

# ----------------------------------------------------------------------------
# Late change in CI
# ----------------------------------------------------------------------------

# The patched RTL and testbench, made once before the checks that read
# them. The stamp keeps a later target from copying the RTL again while
# another check reads it.
eco-sources: $(ECO_BUILD)/rtl.stamp eco-tb

# The late change's own synthesis (eco.mk) waits for the frozen final
# databases, which a clean checkout does not have. CI therefore runs the
# flow's synthesis script on the patched copy in a folder of its own.
CI_ECO_DIR             := $(FLOW_BUILD)/ci/eco
CI_ECO_RTL_fold_engine  = $(ECO_ENGINE_RTL)
CI_ECO_RTL_ccs_top      = $(ECO_TOP_RTL)

ci-synth-eco-fold_engine ci-synth-eco-ccs_top: ci-synth-eco-%: $(CI_ECO_DIR)/%/1_synth.v

$(CI_ECO_DIR)/%/1_synth.v: $(ECO_BUILD)/rtl.stamp flow/lib/synth.tcl flow/%/setup.tcl
	@mkdir -p $(@D)/logs
	BLOCK=$* STAGE_DIR=$(@D) RTL_FILES="$(strip $(CI_ECO_RTL_$*))" TMPDIR=/tmp \
	    yosys -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -30 $(@D)/logs/1_synth.log; exit 1; }
