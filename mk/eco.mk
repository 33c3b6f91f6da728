# ============================================================================
# eco.mk: patched RTL copy of the late change
# ============================================================================

FLOW_BUILD ?= build

ECO_BUILD   := $(FLOW_BUILD)/eco
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.diff))

.PHONY: eco-rtl eco-designs

# The frozen rtl/ is copied and every diff is applied without fuzz. A hunk
# that does not apply exactly stops the target, and no reject file is kept.
eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -R rtl $(ECO_RTL)
	@for diff in $(ECO_PATCHES); do \
	  echo "patch $$diff"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_BUILD) -i $(CURDIR)/$$diff || exit 1; \
	done

# Design descriptions of the patched copy, written with the frozen ones by
# scripts/designs.py: RTL under build/eco/rtl, the patched testbench under
# build/eco/tb (make eco-tb) and the change's own cases.
eco-designs:
	python3 scripts/designs.py

# ============================================================================
# Physical change on the final databases
# ============================================================================

# The change is patched into each level's final database, never built
# again from synthesis. The patched RTL is synthesized by the flow's own
# script only to give the logic to copy, and the register names to match.
ENGINE_ECO   := $(FLOW_BUILD)/fold_engine/eco
TOP_ECO      := $(FLOW_BUILD)/ccs_top/eco
ECO_SCRIPTS  := flow/lib/eco_late.tcl flow/lib/kit.tcl flow/lib/report.tcl flow/lib/floorplan_util.tcl
ECO_KIT_LEFS  = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(sort $(wildcard $(KIT)/lef/fakeram*.lef))
ECO_KIT_LIBS  = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,\
                    $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
                    $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz)

ECO_ENGINE_RTL = $(sort $(wildcard $(ECO_RTL)/engine/*.sv)) $(sort $(wildcard $(ECO_RTL)/common/*.sv))
ECO_TOP_RTL    = $(sort $(wildcard $(ECO_RTL)/top/*.sv)) $(ECO_ENGINE_RTL)

ECO_ENGINE_VIEWS := $(ENGINE_ECO)/fold_engine.lef $(ENGINE_ECO)/fold_engine_ss.lib \
                    $(ENGINE_ECO)/fold_engine_tt.lib $(ENGINE_ECO)/fold_engine_ff.lib

.PHONY: eco eco-late-fold_engine eco-late-ccs_top eco-clean

# The patched copy is made once for both levels.
$(ECO_BUILD)/rtl.stamp: $(ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv))
	$(MAKE) --no-print-directory eco-rtl
	touch $@

# $(call eco_session,block,directory,step,stage,lefs,slow libs,fast libs,typical libs,attempt)
eco_session = BLOCK=$(1) STAGE_DIR=$(2) ECO_STEP=$(3) ECO_ATTEMPT=$(9) THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
    ECO_RESIZE=$(ECO_RESIZE_$(1)) \
    ECO_START=$(FLOW_BUILD)/$(1)/9_final.odb ECO_START_SPEF=$(FLOW_BUILD)/$(1)/9_final.spef ECO_PATCH=$(2)/eco.patch \
    ECO_STAGE=$(4) EXTRA_LEFS="$(5)" EXTRA_LIBS_SS="$(6)" EXTRA_LIBS_FF="$(7)" EXTRA_LIBS_TT="$(8)" \
    openroad -exit -no_init -no_splash flow/lib/eco_late.tcl

# $(call eco_run,block,directory,step,stage,lefs,slow libs,fast libs,typical libs)
define eco_run
$(call eco_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),1) > $(2)/logs/eco_$(3)$(4).log 2>&1 \
    || { tail -30 $(2)/logs/eco_$(3)$(4).log; exit 1; }
endef

# The frozen final database, parasitics and netlist are the start. They
# are keyed by content but never rebuilt from here: a missing one stops
# the run.
# $(call eco_start_key,block)
define eco_start_key
$(FLOW_BUILD)/$(1)/eco/start.key: FORCE
	@for file in 9_final.odb 9_final.spef 9_final.v; do \
	    test -f $(FLOW_BUILD)/$(1)/$$$$file || { echo "$(FLOW_BUILD)/$(1)/$$$$file is missing"; exit 1; }; \
	done
	@mkdir -p $$(@D)/logs
	@sha1sum $(addprefix $(FLOW_BUILD)/$(1)/,9_final.odb 9_final.spef 9_final.v) | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each step has a key that holds the hash of every file it reads, the
# previous step's result included, as the frozen flow's stages have, so a
# round restarts from the first step whose inputs changed by content, not
# by date. Every step runs flow/lib/eco_late.tcl, so an edit of the ECO
# scripts restarts the round at the patch step.
# $(call eco_key,directory,step,inputs)
define eco_key
$(1)/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)/logs
	@sha1sum $(3) | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call eco_level,block,directory,name of the rtl list,lefs,slow libs,fast libs,typical libs,patch options)
define eco_level
$(2)/1_synth.v: $(ECO_BUILD)/rtl.stamp flow/lib/synth.tcl flow/$(1)/setup.tcl | $(2)/start.key
	@mkdir -p $(2)/logs
	BLOCK=$(1) STAGE_DIR=$(2) RTL_FILES="$$(strip $$($(3)))" TMPDIR=/tmp \
	    yosys -c flow/lib/synth.tcl > $(2)/logs/1_synth.log 2>&1 || { tail -30 $(2)/logs/1_synth.log; exit 1; }

$(eval $(call eco_key,$(2),eco_patch,$(2)/1_synth.v $(2)/start.key scripts/eco_patch.py mk/eco.mk $(4)))
$(2)/eco.patch: $(2)/eco_patch.key
	python3 scripts/eco_patch.py --top $(1) --patched $(2)/1_synth.v --frozen $(FLOW_BUILD)/$(1)/9_final.v \
	    --lef $$(ECO_KIT_LEFS) $(4) --liberty $$(ECO_KIT_LIBS) --clocks clk aclk $(8) --output $$@.tmp > $(2)/eco_patch.txt
	mv $$@.tmp $$@

$(eval $(call eco_key,$(2),1_place,$(2)/eco.patch $(ECO_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/route_setup.tcl \
    constraints/$(1).func.sdc $(5) $(6) $(7) $(ECO_RESIZE_$(1))))
$(2)/1_place.odb: $(2)/1_place.key
	$$(call eco_run,$(1),$(2),patch,,$(4),$(5),$(6),$(7))

# The route step runs again in a new session while its round leaves
# faults (FLW-0306), at most four times, the nets at fault so far in
# 1_patch.faults. The nets that earlier rounds on the same final
# database found at fault are listed in eco/LEVEL.route_faults, where
# there is one, and the first attempt starts from them.
$(eval $(call eco_key,$(2),1_patch,$(2)/1_place.odb $(ECO_SCRIPTS) $(wildcard eco/$(1).route_faults)))
$(2)/1_patch.odb: $(2)/1_patch.key
	rm -f $(2)/1_patch.faults
	$(if $(wildcard eco/$(1).route_faults),cp eco/$(1).route_faults $(2)/1_patch.faults)
	@for attempt in 1 2 3 4; do \
	    echo "route step, attempt $$$$attempt"; \
	    if $$(call eco_session,$(1),$(2),route,,$(4),$(5),$(6),$(7),$$$$attempt) \
	        > $(2)/logs/eco_route$$$$attempt.log 2>&1; then exit 0; fi; \
	    grep -q "FLW-0306" $(2)/logs/eco_route$$$$attempt.log || { tail -30 $(2)/logs/eco_route$$$$attempt.log; exit 1; }; \
	done; exit 1

$(eval $(call eco_key,$(2),1_patch_spef,$(2)/1_patch.odb $(ECO_SCRIPTS)))
$(2)/1_patch.spef: $(2)/1_patch_spef.key
	$$(call eco_run,$(1),$(2),extract,1_patch,$(4),$(5),$(6),$(7))

$(eval $(call eco_key,$(2),2_repair,$(2)/1_patch.odb $(2)/1_patch.spef $(ECO_SCRIPTS)))
$(2)/2_repair.odb: $(2)/2_repair.key
	$$(call eco_run,$(1),$(2),repair,,$(4),$(5),$(6),$(7))

$(eval $(call eco_key,$(2),9_final,$(2)/2_repair.odb $(ECO_SCRIPTS)))
$(2)/9_final.odb $(2)/9_final.def $(2)/9_final.v $(2)/9_final.spef $(2)/eco.figures &: $(2)/9_final.key
	$$(call eco_run,$(1),$(2),final,,$(4),$(5),$(6),$(7))
	@cat $(2)/eco.figures
endef

# Frozen cells that the round gives a stronger master, with the reason in
# a file of its own. eco/ccs_top.resize names cells of run top-43, and the
# flow reads it up to commit c37edf8 (run eco-10); eco/fold_engine.resize
# names cells of run fe-36.
ECO_RESIZE_fold_engine := eco/fold_engine.resize
ECO_RESIZE_ccs_top     :=

$(eval $(call eco_start_key,fold_engine))
$(eval $(call eco_start_key,ccs_top))
$(eval $(call eco_level,fold_engine,$(ENGINE_ECO),ECO_ENGINE_RTL,,,,))
# The top's register file takes its read-back as one gate ahead of each
# read data register (eco_patch.py --rectify); the partition's patch is
# made without it, and came out the same with and without the option's
# code in the script.
$(eval $(call eco_level,ccs_top,$(TOP_ECO),ECO_TOP_RTL,$(ENGINE_ECO)/fold_engine.lef,$(strip \
    )$(ENGINE_ECO)/fold_engine_ss.lib,$(ENGINE_ECO)/fold_engine_ff.lib,$(ENGINE_ECO)/fold_engine_tt.lib,--rectify))

# Timing views of the changed partition, one session for each corner as
# the frozen flow writes them
# $(call eco_views,corner)
define eco_views
CORNERS=$(1) BLOCK=fold_engine STAGE_DIR=$(ENGINE_ECO) THREADS=$(FLOW_THREADS) TMPDIR=/tmp EXTRA_LEFS= \
    EXTRA_LIBS_SS= EXTRA_LIBS_FF= EXTRA_LIBS_TT= openroad -exit -no_init -no_splash flow/lib/views.tcl \
    > $(ENGINE_ECO)/logs/views_$(1).log 2>&1 || { tail -30 $(ENGINE_ECO)/logs/views_$(1).log; exit 1; }
endef

$(eval $(call eco_key,$(ENGINE_ECO),views,$(ENGINE_ECO)/9_final.odb $(ENGINE_ECO)/9_final.spef \
    flow/lib/views.tcl flow/lib/view_arcs.tcl \
    flow/lib/kit.tcl flow/fold_engine/setup.tcl flow/fold_engine/route_setup.tcl constraints/fold_engine.func.sdc))
$(ECO_ENGINE_VIEWS) &: $(ENGINE_ECO)/views.key
	$(call eco_views,ss)
	$(call eco_views,tt)
	$(call eco_views,ff)

$(eval $(call eco_key,$(ENGINE_ECO),gds,$(ENGINE_ECO)/9_final.def flow/lib/stream.py))
$(ENGINE_ECO)/9_final.gds: $(ENGINE_ECO)/gds.key
	$(call stream_run,fold_engine,$(ENGINE_ECO),,)

$(eval $(call eco_key,$(TOP_ECO),gds,$(TOP_ECO)/9_final.def $(ENGINE_ECO)/9_final.gds flow/lib/stream.py))
$(TOP_ECO)/9_final.gds: $(TOP_ECO)/gds.key
	$(call stream_run,ccs_top,$(TOP_ECO),$(ENGINE_ECO)/fold_engine.lef,$(ENGINE_ECO)/9_final.gds)

eco-late-fold_engine: $(ENGINE_ECO)/9_final.gds $(ECO_ENGINE_VIEWS)
eco-late-ccs_top: $(TOP_ECO)/9_final.gds

# Both levels, the partition first, since the top is timed on its views,
# and the patched testbench that their sign-off runs read
eco: eco-late-fold_engine eco-late-ccs_top eco-tb

eco-clean:
	rm -rf $(ENGINE_ECO) $(TOP_ECO)
