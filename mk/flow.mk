# ============================================================================
# flow.mk: both levels from synthesis to GDS and timing views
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
CTS_LIB       := flow/lib/clock_tree.tcl flow/lib/clocking.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl \
                 flow/lib/report.tcl
GROUTE_LIB    := flow/lib/global_route.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl flow/lib/report.tcl
DROUTE_LIB    := flow/lib/detail_route.tcl flow/lib/kit.tcl
FINAL_LIB     := flow/lib/final.tcl flow/lib/swap.tcl flow/lib/clocking.tcl flow/lib/kit.tcl flow/lib/floorplan_util.tcl \
                 flow/lib/report.tcl
VIEWS_LIB     := flow/lib/views.tcl flow/lib/view_arcs.tcl flow/lib/kit.tcl
ECO_LIB       := flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/clocking.tcl flow/lib/kit.tcl \
                 flow/lib/floorplan_util.tcl flow/lib/report.tcl

# Layouts that the GDS is merged from. The kit's SRAMs have no layout and
# stay black boxes.
KIT          := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(sort $(wildcard $(KIT)/lef/fakeram*.lef))
KIT_GDS      := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

ENGINE_DIR := $(FLOW_BUILD)/fold_engine
TOP_DIR    := $(FLOW_BUILD)/ccs_top

# The top is built on the routed partition's views. ENGINE_VIEWS=placed
# takes the placed partition's instead, so that the top can be placed
# before the partition is routed.
ENGINE_VIEWS    ?= routed
ENGINE_ABSTRACT := $(ENGINE_DIR)/placed/fold_engine.lef $(ENGINE_DIR)/placed/fold_engine_ss.lib \
                   $(ENGINE_DIR)/placed/fold_engine_ff.lib
ENGINE_ROUTED   := $(ENGINE_DIR)/fold_engine.lef $(ENGINE_DIR)/fold_engine_ss.lib \
                   $(ENGINE_DIR)/fold_engine_tt.lib $(ENGINE_DIR)/fold_engine_ff.lib
ifeq ($(ENGINE_VIEWS),placed)
ENGINE_VIEW_DIR := $(ENGINE_DIR)/placed
ENGINE_LIB_TT   :=
else
ENGINE_VIEW_DIR := $(ENGINE_DIR)
ENGINE_LIB_TT   := $(ENGINE_DIR)/fold_engine_tt.lib
endif
ENGINE_VIEW := $(ENGINE_VIEW_DIR)/fold_engine.lef $(ENGINE_VIEW_DIR)/fold_engine_ss.lib \
               $(ENGINE_VIEW_DIR)/fold_engine_ff.lib $(ENGINE_LIB_TT)

.PHONY: FORCE flow-help ci-flow
.DELETE_ON_ERROR:

# ============================================================================
# Stage keys
# ============================================================================

# A stage's key holds the hash of every file it reads, the previous stage's
# result included, and is rewritten only when a hash changes, so a run
# restarts from the first stage whose inputs changed by content. Paths are
# left out, so that an RTL snapshot of other files with the same content
# restarts nothing.
# $(call stage_key,block,stage,inputs)
define stage_key
$(FLOW_BUILD)/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@sha1sum $(3) | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_ENV = BLOCK=$(1) STAGE_DIR=$(FLOW_BUILD)/$(1) THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
           EXTRA_LEFS="$(2)" EXTRA_LIBS_SS="$(3)" EXTRA_LIBS_FF="$(4)" EXTRA_LIBS_TT="$(5)"

# $(call openroad_run,block,script,log,lefs,slow libs,fast libs,typical libs)
define openroad_run
$(call FLOW_ENV,$(1),$(4),$(5),$(6),$(7)) openroad -exit -no_init -no_splash flow/lib/$(2).tcl \
    > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# $(call stream_run,block,directory,lefs,block layouts)
define stream_run
STREAM_LEFS="$(KIT_LEFS) $(3)" STREAM_GDS="$(KIT_GDS)" STREAM_BLOCK_GDS="$(4)" \
    python3 flow/lib/stream.py $(KIT)/KLayout/asap7.lyt $(2)/9_final.def $(1) $(2)/9_final.gds.tmp \
    > $(2)/logs/9_gds.log 2>&1 || { tail -30 $(2)/logs/9_gds.log; exit 1; }
mv $(2)/9_final.gds.tmp $(2)/9_final.gds
endef

# ============================================================================
# Stages after placement, common to both levels
# ============================================================================

# Stages after placement read the settings of both files. kit.tcl sources
# both in every stage, but no stage through placement uses a setting of
# route_setup.tcl, so those stages are not keyed on it.
settings = flow/$(1)/setup.tcl flow/$(1)/route_setup.tcl

# The ECO round repairs the routed database on its extracted parasitics
# and routes it again. The final stage reads the database that the fifth
# argument names, 8_eco or 8_route.
# $(call routed_stages,block,directory,openroad macro,extra keys,routed stage)
define routed_stages
$$(eval $$(call stage_key,$(1),6_cts,$(2)/5_place.odb $(CTS_LIB) flow/$(1)/clock.tcl $(call settings,$(1)) constraints/$(1).func.sdc $(4)))
$$(eval $$(call stage_key,$(1),7_groute,$(2)/6_cts.odb $(GROUTE_LIB) $(call settings,$(1)) constraints/$(1).func.sdc $(4)))
$$(eval $$(call stage_key,$(1),8_route,$(2)/7_groute.odb $(DROUTE_LIB) $(call settings,$(1)) $(4)))
$$(eval $$(call stage_key,$(1),8_eco,$(2)/8_route.odb $(ECO_LIB) flow/$(1)/eco.tcl $(call settings,$(1)) \
    constraints/$(1).func.sdc $(4)))
$$(eval $$(call stage_key,$(1),9_final,$(2)/$(5).odb $(FINAL_LIB) $(call settings,$(1)) constraints/$(1).func.sdc $(4)))

$(2)/6_cts.odb: $(2)/6_cts.key
	$$(call $(3),clock_tree,6_cts)

$(2)/7_groute.odb: $(2)/7_groute.key
	$$(call $(3),global_route,7_groute)

$(2)/8_route.odb: $(2)/8_route.key
	$$(call $(3),detail_route,8_route)

$(2)/8_eco.odb: $(2)/8_eco.key
	$$(call $(3),extract,8_extract)
	$$(call $(3),eco,8_eco)

$(2)/9_final.odb $(2)/9_final.def $(2)/9_final.v $(2)/9_final.spef &: $(2)/9_final.key
	ROUTED_STAGE=$(5) $$(call $(3),final,9_final)
	$$(call $(3),swap,9_swap)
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
$(eval $(call stage_key,fold_engine,abstract,$(ENGINE_DIR)/5_place.odb flow/lib/abstract.tcl \
    flow/lib/view_arcs.tcl flow/lib/kit.tcl \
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

ENGINE_OPENROAD = $(call openroad_run,fold_engine,$(1),$(2))
$(eval $(call routed_stages,fold_engine,$(ENGINE_DIR),ENGINE_OPENROAD,,8_eco))

# The GDS is keyed by content like every stage, so that a checkout laid
# anew does not stream it again.
$(eval $(call stage_key,fold_engine,gds,$(ENGINE_DIR)/9_final.def flow/lib/stream.py))
$(ENGINE_DIR)/9_final.gds: $(ENGINE_DIR)/gds.key
	$(call stream_run,fold_engine,$(ENGINE_DIR),,)

# One session for each corner, because with several loaded the fast view
# would take the slow corner's clock-to-output.
$(eval $(call stage_key,fold_engine,views,$(ENGINE_DIR)/9_final.odb $(ENGINE_DIR)/9_final.spef $(VIEWS_LIB) \
    $(call settings,fold_engine) constraints/fold_engine.func.sdc))
$(ENGINE_ROUTED) &: $(ENGINE_DIR)/views.key
	CORNERS=ss $(call openroad_run,fold_engine,views,views_ss)
	CORNERS=tt $(call openroad_run,fold_engine,views,views_tt)
	CORNERS=ff $(call openroad_run,fold_engine,views,views_ff)

# ============================================================================
# Top
# ============================================================================

$(eval $(call stage_key,ccs_top,1_synth,$(TOP_RTL) flow/lib/synth.tcl flow/ccs_top/setup.tcl))
$(eval $(call stage_key,ccs_top,2_floorplan,$(TOP_DIR)/1_synth.v $(ENGINE_VIEW) $(FLOORPLAN_LIB) \
    flow/ccs_top/setup.tcl flow/ccs_top/floorplan.tcl constraints/ccs_top.func.sdc))
$(eval $(call stage_key,ccs_top,3_pdn,$(TOP_DIR)/2_floorplan.odb $(PDN_LIB) \
    flow/ccs_top/setup.tcl flow/ccs_top/pdn.tcl))
# Placement repairs and times against the partition's views, so its
# stages restart when the views change, as every later stage does.
$(eval $(call stage_key,ccs_top,4_gplace,$(TOP_DIR)/3_pdn.odb $(GPLACE_LIB) \
    flow/ccs_top/setup.tcl constraints/ccs_top.func.sdc $(ENGINE_VIEW)))
$(eval $(call stage_key,ccs_top,5_place,$(TOP_DIR)/4_gplace.odb $(DPLACE_LIB) \
    flow/ccs_top/setup.tcl constraints/ccs_top.func.sdc $(ENGINE_VIEW)))

TOP_OPENROAD = $(call openroad_run,ccs_top,$(1),$(2),$(ENGINE_VIEW_DIR)/fold_engine.lef,\
    $(ENGINE_VIEW_DIR)/fold_engine_ss.lib,$(ENGINE_VIEW_DIR)/fold_engine_ff.lib,$(ENGINE_LIB_TT))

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

# Every later stage also restarts when the partition's views change.
$(eval $(call routed_stages,ccs_top,$(TOP_DIR),TOP_OPENROAD,$(ENGINE_VIEW),8_eco))

$(eval $(call stage_key,ccs_top,gds,$(TOP_DIR)/9_final.def $(ENGINE_DIR)/9_final.gds flow/lib/stream.py))
$(TOP_DIR)/9_final.gds: $(TOP_DIR)/gds.key
	$(call stream_run,ccs_top,$(TOP_DIR),$(ENGINE_DIR)/fold_engine.lef,$(ENGINE_DIR)/9_final.gds)

# ============================================================================
# Entry points
# ============================================================================

STAGES := synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb gplace:4_gplace.odb place:5_place.odb \
          cts:6_cts.odb groute:7_groute.odb route:8_route.odb eco:8_eco.odb final:9_final.odb gds:9_final.gds
$(foreach block,fold_engine ccs_top,$(foreach stage,$(STAGES),\
    $(eval .PHONY: $(word 1,$(subst :, ,$(stage)))-$(block))\
    $(eval $(word 1,$(subst :, ,$(stage)))-$(block): $(FLOW_BUILD)/$(block)/$(word 2,$(subst :, ,$(stage))))))

.PHONY: abstract-fold_engine views-fold_engine gds rtl-snapshot
abstract-fold_engine: $(ENGINE_ABSTRACT)
views-fold_engine: $(ENGINE_ROUTED)

# Both levels to GDS, with the partition's timing views.
gds: $(ENGINE_DIR)/9_final.gds $(ENGINE_ROUTED) $(TOP_DIR)/9_final.gds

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
	@echo "make synth-BLOCK ... place-BLOCK   stages of fold_engine or ccs_top through placement"
	@echo "make cts-BLOCK groute-BLOCK route-BLOCK final-BLOCK gds-BLOCK"
	@echo "                                   clock tree, global and detailed routing, final database, GDS"
	@echo "make views-fold_engine             LEF and Liberty (ss, tt, ff) of the routed partition"
	@echo "make abstract-fold_engine          LEF and Liberty of the placed partition (ENGINE_VIEWS=placed)"
	@echo "make gds                           both levels to GDS, with the partition's views"
	@echo "make eco-BLOCK                     ECO round on the routed database (ahead of final-BLOCK)"
	@echo "make check-floorplan-BLOCK         placed BLOCK against floorplan and scan targets"
	@echo "make ci-flow                       partition through global placement, with checks"
