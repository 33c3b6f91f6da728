# ============================================================================
# views.mk: hand-off views and pin order of both levels
# ============================================================================

FLOW_BUILD    ?= build
VIEWS_THREADS ?= 2

# VIEWS_FROM=eco takes the databases of the late change's round under
# build/LEVEL/eco instead of the frozen design's final stage.
VIEWS_FROM ?= final
ifeq ($(VIEWS_FROM),final)
VIEWS_DIR   ?= $(FLOW_BUILD)/views
views_source = $(FLOW_BUILD)/$(1)
else ifeq ($(VIEWS_FROM),eco)
VIEWS_DIR   ?= $(FLOW_BUILD)/views_eco
views_source = $(FLOW_BUILD)/$(1)/eco
else
$(error VIEWS_FROM must be final or eco, not $(VIEWS_FROM))
endif

VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift
VIEWS_SCRIPTS := flow/lib/views.tcl flow/lib/view_arcs.tcl flow/lib/kit.tcl
VIEWS_WORK    := $(VIEWS_DIR)/work

.PHONY: views handoff-fold_engine handoff-ccs_top pin-order views-help

# ============================================================================
# Views of one level
# ============================================================================

# $(call view_files,level)
view_files = $(addprefix $(VIEWS_DIR)/$(1)/,$(1).gds $(1).lef $(1).v \
    $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(1).$(mode).sdc))

# $(call view_session,level,corner,lefs,library prefix of the partition)
define view_session
BLOCK=$(1) STAGE_DIR=$(VIEWS_WORK)/$(1) CORNERS=$(2) THREADS=$(VIEWS_THREADS) TMPDIR=/tmp EXTRA_LEFS="$(3)" \
    EXTRA_LIBS_SS="$(if $(4),$(4)_ss.lib)" EXTRA_LIBS_TT="$(if $(4),$(4)_tt.lib)" EXTRA_LIBS_FF="$(if $(4),$(4)_ff.lib)" \
    openroad -exit -no_init -no_splash flow/lib/views.tcl > $(VIEWS_WORK)/$(1)/views_$(2).log 2>&1 \
    || { tail -30 $(VIEWS_WORK)/$(1)/views_$(2).log; exit 1; }
endef

# views.tcl reads 9_final.odb and 9_final.spef from its stage folder and
# writes the views there, so each level gets a work folder that links its
# source database. One session for each corner, because with several
# loaded the fast view would take the slow corner's clock-to-output.
# $(call level_views,level,lefs,library folder and prefix)
define level_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(call views_source,$(1))/9_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(call views_source,$(1))/9_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so the three corners share one
# extraction and the tt and ff files are hard links to the ss file.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) &: $(call views_source,$(1))/9_final.spef
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp $$< $(VIEWS_DIR)/$(1)/$(1)_ss.spef
	ln -f $(VIEWS_DIR)/$(1)/$(1)_ss.spef $(VIEWS_DIR)/$(1)/$(1)_tt.spef
	ln -f $(VIEWS_DIR)/$(1)/$(1)_ss.spef $(VIEWS_DIR)/$(1)/$(1)_ff.spef

$(VIEWS_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) &: \
        $(call views_source,$(1))/9_final.odb $(call views_source,$(1))/9_final.spef $(VIEWS_SCRIPTS) \
        flow/$(1)/setup.tcl flow/$(1)/route_setup.tcl constraints/$(1).func.sdc $(2) \
        $(if $(3),$(foreach corner,$(VIEWS_CORNERS),$(3)_$(corner).lib))
	rm -rf $(VIEWS_WORK)/$(1)
	mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_DIR)/$(1)
	ln -s $(abspath $(call views_source,$(1)))/9_final.odb $(VIEWS_WORK)/$(1)/9_final.odb
	ln -s $(abspath $(call views_source,$(1)))/9_final.spef $(VIEWS_WORK)/$(1)/9_final.spef
	$(call view_session,$(1),ss,$(2),$(3))
	$(call view_session,$(1),tt,$(2),$(3))
	$(call view_session,$(1),ff,$(2),$(3))
	mv $(VIEWS_WORK)/$(1)/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(1)/$(1)_$(corner).lib) \
	    $(VIEWS_DIR)/$(1)/

handoff-$(1): $(call view_files,$(1))
endef

# ============================================================================
# Partition and top
# ============================================================================

# The top's views are timed on the partition's hand-off views of the same
# source, so that the late change's top is timed on its own partition.
ENGINE_HANDOFF := $(VIEWS_DIR)/fold_engine

$(eval $(call level_views,fold_engine,,))
$(eval $(call level_views,ccs_top,$(ENGINE_HANDOFF)/fold_engine.lef,$(ENGINE_HANDOFF)/fold_engine))

views: handoff-fold_engine handoff-ccs_top

# ============================================================================
# Pin order
# ============================================================================

# The tables are committed under doc/ and name the run that wrote them, so
# the run must be given (PINS_RUN_fold_engine, PINS_RUN_ccs_top).
PINS_DIR ?= doc

# $(call pin_order,level)
define pin_order
$(PINS_DIR)/pins_$(1).rst: $(call views_source,$(1))/9_final.odb scripts/pin_order.tcl
	PINS_LEVEL=$(1) PINS_DB=$$< PINS_RUN="$$(PINS_RUN_$(1))" PINS_OUT=$$@ \
	    openroad -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl
endef

$(foreach level,fold_engine ccs_top,$(eval $(call pin_order,$(level))))

pin-order: $(PINS_DIR)/pins_fold_engine.rst $(PINS_DIR)/pins_ccs_top.rst

views-help:
	@echo "make views                         GDS, LEF, Liberty (ss, tt, ff), netlist, SPEF and SDC of both levels"
	@echo "                                   in $(VIEWS_DIR); VIEWS_FROM=eco takes the late change's databases"
	@echo "make handoff-BLOCK                 the same for one level"
	@echo "make pin-order PINS_RUN_fold_engine=RUN PINS_RUN_ccs_top=RUN"
	@echo "                                   pin order of both levels in $(PINS_DIR)/pins_BLOCK.rst"

# ============================================================================
# Bad input of the view check
# ============================================================================

# The check of flow/lib/view_arcs.tcl must stop on a view whose written
# value is not the one timed again (tests/cases/view_arcs_bad). It reads
# the routed partition, so it is not part of CI.
.PHONY: view-arcs-bad
view-arcs-bad: $(FLOW_BUILD)/fold_engine/9_final.odb $(FLOW_BUILD)/fold_engine/9_final.spef
	rm -rf $(VIEWS_DIR)/view_arcs_bad
	mkdir -p $(VIEWS_DIR)/view_arcs_bad
	ln -s $(abspath $(FLOW_BUILD))/fold_engine/9_final.odb $(VIEWS_DIR)/view_arcs_bad/9_final.odb
	ln -s $(abspath $(FLOW_BUILD))/fold_engine/9_final.spef $(VIEWS_DIR)/view_arcs_bad/9_final.spef
	BLOCK=fold_engine STAGE_DIR=$(VIEWS_DIR)/view_arcs_bad CORNERS=ss THREADS=$(VIEWS_THREADS) TMPDIR=/tmp EXTRA_LEFS= \
	    EXTRA_LIBS_SS= EXTRA_LIBS_TT= EXTRA_LIBS_FF= \
	    openroad -exit -no_init -no_splash tests/cases/view_arcs_bad/run.tcl \
	    > $(VIEWS_DIR)/view_arcs_bad/run.log 2>&1; status=$$?; \
	    grep "VIEW ARCS BAD" $(VIEWS_DIR)/view_arcs_bad/run.log || tail -5 $(VIEWS_DIR)/view_arcs_bad/run.log; \
	    grep -q "VIEW ARCS BAD: pass" $(VIEWS_DIR)/view_arcs_bad/run.log && [ $$status -eq 0 ]
