# ============================================================================
# flow.mk: synthesis through placement of both levels
# ============================================================================

FLOW_THREADS ?= 4
FLOW_BUILD   ?= build

# RTL_ROOT may name an exported commit (make rtl-snapshot), so that a run
# does not pick up files that are being edited in the checkout.
RTL_ROOT   ?= .
ENGINE_RTL ?= $(sort $(wildcard $(RTL_ROOT)/rtl/engine/*.sv)) $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv))
TOP_RTL    ?= $(sort $(wildcard $(RTL_ROOT)/rtl/top/*.sv)) $(ENGINE_RTL)

# Library files that each stage reads
FLOORPLAN_LIB := flow/lib/floorplan.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl flow/lib/scan.tcl
PDN_LIB       := flow/lib/pdn.tcl flow/lib/kit.tcl
GPLACE_LIB    := flow/lib/global_place.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl flow/lib/scan.tcl \
                 flow/lib/checks.tcl
DPLACE_LIB    := flow/lib/detail_place.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl flow/lib/report.tcl

ENGINE_DIR := $(FLOW_BUILD)/fold_engine
TOP_DIR    := $(FLOW_BUILD)/ccs_top
ENGINE_ABSTRACT := $(ENGINE_DIR)/fold_engine.lef $(ENGINE_DIR)/fold_engine_ss.lib $(ENGINE_DIR)/fold_engine_ff.lib

.PHONY: FORCE flow-help ci-flow
.DELETE_ON_ERROR:

# ============================================================================
# Stage keys
# ============================================================================

# A stage's key holds the hash of every file it reads, the previous stage's
# result included, and is rewritten only when that hash changes, so a run
# restarts from the first stage whose inputs changed by content.
# $(call stage_key,block,stage,inputs)
define stage_key
$(FLOW_BUILD)/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@sha1sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_ENV = BLOCK=$(1) STAGE_DIR=$(FLOW_BUILD)/$(1) THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
           EXTRA_LEFS="$(2)" EXTRA_LIBS_SS="$(3)" EXTRA_LIBS_FF="$(4)"

# $(call openroad_run,block,script,log,lefs,slow libs,fast libs)
define openroad_run
$(call FLOW_ENV,$(1),$(4),$(5),$(6)) openroad -exit -no_init -no_splash flow/lib/$(2).tcl \
    > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# ============================================================================
# Partition
# ============================================================================

$(eval $(call stage_key,fold_engine,1_synth,$(ENGINE_RTL) flow/lib/synth.tcl flow/fold_engine/setup.tcl))
$(eval $(call stage_key,fold_engine,2_floorplan,$(ENGINE_DIR)/1_synth.v $(FLOORPLAN_LIB) \
    flow/fold_engine/setup.tcl flow/fold_engine/floorplan.tcl constraints/fold_engine.func.sdc))
$(eval $(call stage_key,fold_engine,3_pdn,$(ENGINE_DIR)/2_floorplan.odb $(PDN_LIB) \
    flow/fold_engine/setup.tcl flow/fold_engine/pdn.tcl))
$(eval $(call stage_key,fold_engine,4_gplace,$(ENGINE_DIR)/3_pdn.odb $(GPLACE_LIB) \
    flow/fold_engine/setup.tcl constraints/fold_engine.func.sdc))
$(eval $(call stage_key,fold_engine,5_place,$(ENGINE_DIR)/4_gplace.odb $(DPLACE_LIB) \
    flow/fold_engine/setup.tcl constraints/fold_engine.func.sdc))
$(eval $(call stage_key,fold_engine,abstract,$(ENGINE_DIR)/5_place.odb flow/lib/abstract.tcl flow/lib/kit.tcl \
    flow/fold_engine/setup.tcl constraints/fold_engine.func.sdc))

$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/1_synth.key
	BLOCK=fold_engine STAGE_DIR=$(ENGINE_DIR) RTL_FILES="$(ENGINE_RTL)" TMPDIR=/tmp \
	    yosys -c flow/lib/synth.tcl > $(ENGINE_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(ENGINE_DIR)/logs/1_synth.log; exit 1; }

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/2_floorplan.key
	$(call openroad_run,fold_engine,floorplan,2_floorplan)

$(ENGINE_DIR)/3_pdn.odb: $(ENGINE_DIR)/3_pdn.key
	$(call openroad_run,fold_engine,pdn,3_pdn)

$(ENGINE_DIR)/4_gplace.odb: $(ENGINE_DIR)/4_gplace.key
	$(call openroad_run,fold_engine,global_place,4_gplace)

$(ENGINE_DIR)/5_place.odb: $(ENGINE_DIR)/5_place.key
	$(call openroad_run,fold_engine,detail_place,5_place)

$(ENGINE_ABSTRACT) &: $(ENGINE_DIR)/abstract.key
	CORNERS=ss $(call openroad_run,fold_engine,abstract,abstract_ss)
	CORNERS=ff $(call openroad_run,fold_engine,abstract,abstract_ff)

# ============================================================================
# Top
# ============================================================================

$(eval $(call stage_key,ccs_top,1_synth,$(TOP_RTL) flow/lib/synth.tcl flow/ccs_top/setup.tcl))
$(eval $(call stage_key,ccs_top,2_floorplan,$(TOP_DIR)/1_synth.v $(ENGINE_ABSTRACT) $(FLOORPLAN_LIB) \
    flow/ccs_top/setup.tcl flow/ccs_top/floorplan.tcl constraints/ccs_top.func.sdc))
$(eval $(call stage_key,ccs_top,3_pdn,$(TOP_DIR)/2_floorplan.odb $(PDN_LIB) \
    flow/ccs_top/setup.tcl flow/ccs_top/pdn.tcl))
$(eval $(call stage_key,ccs_top,4_gplace,$(TOP_DIR)/3_pdn.odb $(GPLACE_LIB) \
    flow/ccs_top/setup.tcl constraints/ccs_top.func.sdc))
$(eval $(call stage_key,ccs_top,5_place,$(TOP_DIR)/4_gplace.odb $(DPLACE_LIB) \
    flow/ccs_top/setup.tcl constraints/ccs_top.func.sdc))

TOP_OPENROAD = $(call openroad_run,ccs_top,$(1),$(2),$(ENGINE_DIR)/fold_engine.lef,$(ENGINE_DIR)/fold_engine_ss.lib,$(ENGINE_DIR)/fold_engine_ff.lib)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.key
	BLOCK=ccs_top STAGE_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" TMPDIR=/tmp \
	    yosys -c flow/lib/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.key
	$(call TOP_OPENROAD,floorplan,2_floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.key
	$(call TOP_OPENROAD,pdn,3_pdn)

$(TOP_DIR)/4_gplace.odb: $(TOP_DIR)/4_gplace.key
	$(call TOP_OPENROAD,global_place,4_gplace)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.key
	$(call TOP_OPENROAD,detail_place,5_place)

# ============================================================================
# Entry points
# ============================================================================

STAGES := synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb gplace:4_gplace.odb place:5_place.odb
$(foreach block,fold_engine ccs_top,$(foreach stage,$(STAGES),\
    $(eval .PHONY: $(word 1,$(subst :, ,$(stage)))-$(block))\
    $(eval $(word 1,$(subst :, ,$(stage)))-$(block): $(FLOW_BUILD)/$(block)/$(word 2,$(subst :, ,$(stage))))))

.PHONY: abstract-fold_engine rtl-snapshot
abstract-fold_engine: $(ENGINE_ABSTRACT)

rtl-snapshot:
	@commit=$$(git rev-parse --short HEAD); mkdir -p $(FLOW_BUILD)/rtl/$$commit; \
	git archive HEAD rtl | tar -x -C $(FLOW_BUILD)/rtl/$$commit; echo "RTL_ROOT=$(FLOW_BUILD)/rtl/$$commit"


# $(call check_floorplan,block,stage,settings)
CHECK_FLOORPLAN = BLOCK=$(1) STAGE_DIR=$(FLOW_BUILD)/$(1) CHECK_STAGE=$(2) SETTINGS=$(3) \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-fold_engine check-floorplan-ccs_top check-floorplan-bad
check-floorplan-fold_engine check-floorplan-ccs_top: check-floorplan-%: $(FLOW_BUILD)/%/5_place.odb
	$(call CHECK_FLOORPLAN,$*,2_floorplan,flow/$*/setup.tcl)
	$(call CHECK_FLOORPLAN,$*,5_place,flow/$*/setup.tcl)

# The check must catch every fault of the broken settings.
check-floorplan-bad: $(ENGINE_DIR)/4_gplace.odb
	@! $(call CHECK_FLOORPLAN,fold_engine,4_gplace,tests/cases/floorplan_bad/setup.tcl) \
	    > $(ENGINE_DIR)/logs/check_floorplan_bad.log 2>&1
	@while read -r expected; do \
	    grep -q "^$$expected:" $(ENGINE_DIR)/logs/check_floorplan_bad.log \
	        || { echo "floorplan check missed: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad/expect.txt
	@echo "floorplan check caught every fault of tests/cases/floorplan_bad"

# The partition through global placement, which stops on an unconstrained
# endpoint, an SDC name that matches nothing, an illegal macro or an
# unconnected supply, then the floorplan and scan check.
ci-flow: $(ENGINE_DIR)/4_gplace.odb
	$(call CHECK_FLOORPLAN,fold_engine,2_floorplan,flow/fold_engine/setup.tcl)
	$(call CHECK_FLOORPLAN,fold_engine,4_gplace,flow/fold_engine/setup.tcl)
	$(MAKE) --no-print-directory check-floorplan-bad

flow-help:
	@echo "make synth-BLOCK ... place-BLOCK   stages of fold_engine or ccs_top"
	@echo "make abstract-fold_engine          LEF and Liberty of the placed partition"
	@echo "make check-floorplan-BLOCK         placed BLOCK against floorplan and scan targets"
	@echo "make ci-flow                       partition through global placement, with checks"
