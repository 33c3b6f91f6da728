# ============================================================================
# checks.mk: scan shift, flat timing and target checks
# ============================================================================

FLOW_BUILD     ?= build
CHECKS_DIR     ?= $(FLOW_BUILD)/checks
CHECKS_STAGE   ?= 9_final
CHECKS_THREADS ?= 2

# Databases and chain reports of the two levels
CHECK_ENGINE_DB     ?= $(FLOW_BUILD)/fold_engine/$(CHECKS_STAGE).odb
CHECK_TOP_DB        ?= $(FLOW_BUILD)/ccs_top/$(CHECKS_STAGE).odb
CHECK_ENGINE_CHAINS ?= $(FLOW_BUILD)/fold_engine/scan_chains.txt
CHECK_TOP_CHAINS    ?= $(FLOW_BUILD)/ccs_top/scan_chains.txt

# Edits applied to a database before its netlist is written, and to the
# partition's chain report (bad cases)
CHECK_ENGINE_EDIT ?=
CHECK_TOP_EDIT    ?=
CHECK_CHAINS_EDIT ?=

# Kit Liberty by corner. The SRAMs have a typical view only.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_cell_libs = $(foreach flavour,LVT RVT SLVT,\
    $(foreach group,AO OA SIMPLE,$(KIT_LIB)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_211120.lib.gz) \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz)
kit_seq_libs  = $(foreach flavour,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
CHECK_SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram7_256x256,\
    $(KIT_LIB)/$(macro).lib)
CHECK_LIBS_ss := $(call kit_cell_libs,SS) $(call kit_seq_libs,SS) $(CHECK_SRAM_LIBS)
CHECK_LIBS_ff := $(call kit_cell_libs,FF) $(call kit_seq_libs,FF) $(CHECK_SRAM_LIBS)
CHECK_LIBS_tt := $(call kit_cell_libs,TT) $(call kit_seq_libs,TT) $(CHECK_SRAM_LIBS)

NETLIST_DIR := $(CHECKS_DIR)/netlist
MODEL_DIR   := $(CHECKS_DIR)/models

.PHONY: checks checks-fold_engine checks-ccs_top checks-bad checks-bad-fold_engine checks-bad-ccs_top \
        scan-shift scan-shift-fold_engine scan-shift-ccs_top

# The top's own drop check reads the power report of the top's sign-off
# run, so it runs after that run (make signoff).
checks: scan-shift flat-timing targets ir-top
checks-fold_engine: scan-shift-fold_engine targets-fold_engine
checks-ccs_top: scan-shift-ccs_top flat-timing targets-ccs_top ir-top

# Bad inputs of each level, defined with their checks below
BAD_ENGINE := scan_broken scan_unparsed scan_missing targets_missing
BAD_TOP    := scan_crossed flat_unlinked flat_partial_spef flat_unparsed_spef flat_missing_spef flat_hold_budget \
              flat_budget flat_budget_unparsed flat_slew \
              targets_bad targets_trace targets_unparsed
.PHONY: $(addprefix bad-,$(BAD_ENGINE) $(BAD_TOP))

checks-bad-fold_engine: $(addprefix bad-,$(BAD_ENGINE))
checks-bad-ccs_top: $(addprefix bad-,$(BAD_TOP))
checks-bad: checks-bad-fold_engine checks-bad-ccs_top ir-bad

# ============================================================================
# Netlists
# ============================================================================

# $(call write_netlist,level,database,edit,extra environment)
define write_netlist
	@mkdir -p $(NETLIST_DIR)
	@echo "openroad: $(1) netlist and expected chains from $(2)"
	@SCAN_LEVEL=$(1) SCAN_DB=$(2) SCAN_EDIT="$(3)" SCAN_OUT=$(NETLIST_DIR) $(4) \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/scan_shift.tcl \
	    > $(NETLIST_DIR)/$(1).log 2>&1 || { tail -20 $(NETLIST_DIR)/$(1).log; exit 1; }
endef

# The chain reports are kept beside the netlists that they describe.
$(NETLIST_DIR)/fold_engine.chains: $(CHECK_ENGINE_CHAINS) $(CHECK_CHAINS_EDIT)
	@mkdir -p $(@D)
	$(if $(CHECK_CHAINS_EDIT),sed -E -f $(CHECK_CHAINS_EDIT) $< > $@,cp $< $@)

$(NETLIST_DIR)/ccs_top.chains: $(CHECK_TOP_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(NETLIST_DIR)/fold_engine.v $(NETLIST_DIR)/fold_engine.shift.v $(NETLIST_DIR)/fold_engine.expected &: \
        $(CHECK_ENGINE_DB) $(NETLIST_DIR)/fold_engine.chains scripts/scan_shift.tcl $(CHECK_ENGINE_EDIT)
	$(call write_netlist,fold_engine,$(CHECK_ENGINE_DB),$(CHECK_ENGINE_EDIT),\
	    SCAN_CHAINS=$(NETLIST_DIR)/fold_engine.chains)

$(NETLIST_DIR)/ccs_top.v $(NETLIST_DIR)/ccs_top.shift.v $(NETLIST_DIR)/ccs_top.expected &: \
        $(CHECK_TOP_DB) $(NETLIST_DIR)/ccs_top.chains $(NETLIST_DIR)/fold_engine.chains scripts/scan_shift.tcl \
        $(CHECK_TOP_EDIT)
	$(call write_netlist,ccs_top,$(CHECK_TOP_DB),$(CHECK_TOP_EDIT),\
	    SCAN_CHAINS=$(NETLIST_DIR)/ccs_top.chains SCAN_ENGINE_CHAINS=$(NETLIST_DIR)/fold_engine.chains)

# ============================================================================
# Scan shift
# ============================================================================

# Cell models from the kit's Liberty, and SRAM stubs with their ports. The
# clock gate's model is in tb/scan_shift_cells.sv.
$(MODEL_DIR)/cells.v $(MODEL_DIR)/srams.v &: $(call kit_cell_libs,SS) $(call kit_seq_libs,SS) $(CHECK_SRAM_LIBS)
	@mkdir -p $(MODEL_DIR)
	@echo "yosys: cell models and SRAM stubs in $(MODEL_DIR)"
	@TMPDIR=/tmp yosys -q -l $(MODEL_DIR)/cells.log -p " \
	    $(foreach lib,$(call kit_cell_libs,SS),read_liberty -overwrite $(lib);) \
	    $(foreach lib,$(call kit_seq_libs,SS),read_liberty -overwrite -ignore_miss_func $(lib);) \
	    write_verilog -noattr $(MODEL_DIR)/cells.v"
	@TMPDIR=/tmp yosys -q -l $(MODEL_DIR)/srams.log -p " \
	    $(foreach lib,$(CHECK_SRAM_LIBS),read_liberty -lib $(lib);) \
	    write_verilog -blackboxes -noattr $(MODEL_DIR)/srams.v"

SHIFT_SOURCES = $(MODEL_DIR)/cells.v $(MODEL_DIR)/srams.v tb/scan_shift_cells.sv
SHIFT_FLAGS   = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                --top-module scan_shift_tb -o shift -j $(CHECKS_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(call build_shift,level,defines,netlists)
define build_shift
	@mkdir -p $(CHECKS_DIR)/scan_$(1)
	@echo "verilator: shift testbench on the $(1) netlist"
	@verilator $(SHIFT_FLAGS) $(2) --Mdir $(CHECKS_DIR)/scan_$(1)/obj $(SHIFT_SOURCES) $(3) tb/scan_shift_tb.sv \
	    > $(CHECKS_DIR)/scan_$(1)/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_$(1)/build.log; exit 1; }
endef

$(CHECKS_DIR)/scan_fold_engine/obj/shift: $(SHIFT_SOURCES) $(NETLIST_DIR)/fold_engine.shift.v tb/scan_shift_tb.sv
	$(call build_shift,fold_engine,,$(NETLIST_DIR)/fold_engine.shift.v)

# The full netlist: the top with four instances of the partition's netlist.
$(CHECKS_DIR)/scan_ccs_top/obj/shift: $(SHIFT_SOURCES) $(NETLIST_DIR)/fold_engine.shift.v \
        $(NETLIST_DIR)/ccs_top.shift.v tb/scan_shift_tb.sv
	$(call build_shift,ccs_top,-DTOP_LEVEL,$(NETLIST_DIR)/fold_engine.shift.v $(NETLIST_DIR)/ccs_top.shift.v)

scan-shift-fold_engine scan-shift-ccs_top: scan-shift-%: $(CHECKS_DIR)/scan_%/obj/shift $(NETLIST_DIR)/%.expected
	@set -o pipefail; $< +expected=$(NETLIST_DIR)/$*.expected | grep -v '^- ' | tee $(CHECKS_DIR)/scan_$*/shift.log

scan-shift: scan-shift-fold_engine scan-shift-ccs_top

# Each bad input must fail, and for the reason that it was made for: every
# pattern (separated by '|') must appear in the run's output.
# $(call expect_failure,name,target,variables,patterns)
define expect_failure
	@echo "bad case $(1): expecting $(2) to fail with '$(strip $(4))'"
	@mkdir -p $(CHECKS_DIR)/$(1)
	@if $(MAKE) --no-print-directory $(2) CHECKS_DIR=$(CHECKS_DIR)/$(1) $(3) > $(CHECKS_DIR)/$(1)/run.log 2>&1; then \
	    echo "bad case $(1): $(2) passed"; exit 1; fi
	@IFS='|'; for pattern in $$(echo '$(strip $(4))'); do \
	    grep -q -E -- "$$pattern" $(CHECKS_DIR)/$(1)/run.log || { tail -20 $(CHECKS_DIR)/$(1)/run.log; \
	        echo "bad case $(1): $(2) failed, but without '$$pattern'"; exit 1; }; done
	@echo "bad case $(1): failed as expected"
endef

bad-scan_broken:
	$(call expect_failure,scan_broken,scan-shift-fold_engine,\
	    CHECK_ENGINE_EDIT=tests/cases/scan_broken/edit.tcl,\
	    ^ +1 +broken .*FAIL|SCAN SHIFT FAIL: 1 of 4 chains)

bad-scan_crossed:
	$(call expect_failure,scan_crossed,scan-shift-ccs_top,\
	    CHECK_TOP_EDIT=tests/cases/scan_crossed/edit.tcl,\
	    ^ +6 +broken .*FAIL|^ +7 +broken .*FAIL|SCAN SHIFT FAIL: 2 of 19 chains)

bad-scan_unparsed:
	$(call expect_failure,scan_unparsed,scan-shift-fold_engine,\
	    CHECK_CHAINS_EDIT=tests/cases/scan_unparsed/edit.sed,\
	    SCAN SHIFT FAIL: line 3 of .* does not parse: .clk +2 +1.[0-9]{3}.)

bad-scan_missing:
	$(call expect_failure,scan_missing,scan-shift-fold_engine,\
	    CHECK_ENGINE_CHAINS=$(CHECKS_DIR)/absent/scan_chains.txt,\
	    No rule to make target .*absent/scan_chains.txt)

# ============================================================================
# Flat timing
# ============================================================================

.PHONY: flat-timing flat-timing-ss flat-timing-ff

# Extracted parasitics of the final databases, or placement estimates
# written here while no level has been extracted.
CHECKS_PARASITICS   ?= extracted
CHECKS_CLOCKS       ?= propagated
CHECK_ENGINE_SPEF   ?= $(FLOW_BUILD)/fold_engine/$(CHECKS_STAGE).spef
CHECK_TOP_SPEF      ?= $(FLOW_BUILD)/ccs_top/$(CHECKS_STAGE).spef
CHECK_ENGINE_LIB_ss ?= $(FLOW_BUILD)/fold_engine/fold_engine_ss.lib
CHECK_ENGINE_LIB_ff ?= $(FLOW_BUILD)/fold_engine/fold_engine_ff.lib
CHECK_ENGINE_LIB_tt ?= $(FLOW_BUILD)/fold_engine/fold_engine_tt.lib

PARASITICS_DIR := $(CHECKS_DIR)/parasitics
FLAT_DIR       := $(CHECKS_DIR)/flat
ifeq ($(CHECKS_PARASITICS),placement)
ENGINE_SPEF := $(PARASITICS_DIR)/fold_engine.spef
TOP_SPEF    := $(PARASITICS_DIR)/ccs_top.spef
else
ENGINE_SPEF := $(CHECK_ENGINE_SPEF)
TOP_SPEF    := $(CHECK_TOP_SPEF)
endif

# Edits of the partition's netlist and SPEF (bad cases)
FLAT_NETLIST_EDIT ?=
FLAT_SPEF_EDIT    ?=

# $(call estimate,level,database,libraries)
define estimate
	@mkdir -p $(PARASITICS_DIR)
	@echo "openroad: placement parasitics of $(1)"
	@FLAT_STEP=estimate FLAT_OUT=$(FLAT_DIR) FLAT_DB=$(2) FLAT_SPEF=$@ FLAT_LIBS="$(3)" \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/flat_timing.tcl \
	    > $(PARASITICS_DIR)/$(1).log 2>&1 || { tail -20 $(PARASITICS_DIR)/$(1).log; exit 1; }
endef

$(PARASITICS_DIR)/fold_engine.spef: $(CHECK_ENGINE_DB) scripts/flat_timing.tcl
	$(call estimate,fold_engine,$(CHECK_ENGINE_DB),$(CHECK_LIBS_ss))

$(PARASITICS_DIR)/ccs_top.spef: $(CHECK_TOP_DB) $(CHECK_ENGINE_LIB_ss) scripts/flat_timing.tcl
	$(call estimate,ccs_top,$(CHECK_TOP_DB),$(CHECK_LIBS_ss) $(CHECK_ENGINE_LIB_ss))

$(FLAT_DIR)/fold_engine.v: $(NETLIST_DIR)/fold_engine.v $(FLAT_NETLIST_EDIT)
	@mkdir -p $(@D)
	$(if $(FLAT_NETLIST_EDIT),sed -E -f $(FLAT_NETLIST_EDIT) $< > $@,cp $< $@)

$(FLAT_DIR)/fold_engine.spef: $(ENGINE_SPEF) $(FLAT_SPEF_EDIT)
	@mkdir -p $(@D)
	$(if $(FLAT_SPEF_EDIT),sed -E -f $(FLAT_SPEF_EDIT) $< > $@,cp $< $@)

# The partition's constraints, whose budgets the flat run measures, one
# file or several read in order (bad cases: edited copies). The top's SDC
# alike.
# The partition's functional SDC and the budgets derived on the final tops
CHECK_ENGINE_SDC ?= constraints/fold_engine.func.sdc constraints/fold_engine.budgets.sdc
CHECK_TOP_SDC    ?= constraints/ccs_top.func.sdc

# $(call flat_session,view,corner). The partition alone reads the files
# as written, without the edits of a bad case.
define flat_session
	FLAT_STEP=analysis FLAT_VIEW=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLAT_CLOCKS=$(CHECKS_CLOCKS) \
	    FLAT_LIBS="$(CHECK_LIBS_$(2)) $(if $(filter top,$(1)),$(CHECK_ENGINE_LIB_$(2)))" \
	    FLAT_TOP_NETLIST=$(NETLIST_DIR)/ccs_top.v FLAT_TOP_SPEF=$(TOP_SPEF) \
	    FLAT_ENGINE_NETLIST=$(if $(filter partition,$(1)),$(NETLIST_DIR)/fold_engine.v,$(FLAT_DIR)/fold_engine.v) \
	    FLAT_ENGINE_SPEF=$(if $(filter partition,$(1)),$(ENGINE_SPEF),$(FLAT_DIR)/fold_engine.spef) \
	    FLAT_SDC=$(CHECK_TOP_SDC) FLAT_ENGINE_SDC="$(CHECK_ENGINE_SDC)" \
	    sta -no_init -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1
endef

# SS for setup and FF for hold, one corner per session. The top with the
# partition's abstract and the partition alone run first and give the
# figures to compare.
flat-timing-ss flat-timing-ff: flat-timing-%: $(NETLIST_DIR)/ccs_top.v $(FLAT_DIR)/fold_engine.v \
        $(FLAT_DIR)/fold_engine.spef $(filter $(PARASITICS_DIR)/%,$(TOP_SPEF)) scripts/flat_timing.tcl
	@echo "flat timing at $*: parasitics $(CHECKS_PARASITICS), clocks $(CHECKS_CLOCKS)"
	@rm -f $(FLAT_DIR)/*_$*.figures
	@$(call flat_session,top,$*) || { tail -5 $(FLAT_DIR)/top_$*.log; exit 1; }
	@$(call flat_session,partition,$*) || { tail -5 $(FLAT_DIR)/partition_$*.log; exit 1; }
	@$(call flat_session,flat,$*); status=$$?; \
	    grep -E -v '^(OpenSTA|License|This|under|$$)' $(FLAT_DIR)/flat_$*.log | tail -10; exit $$status

flat-timing: flat-timing-ss flat-timing-ff

# Each partition pin's room at SS (its budget plus the partition's own
# setup slack there) beside the top's use from the flat run at SS: a
# report for budgeting, which fails only when it cannot be made.
.PHONY: port-room
port-room: $(FLAT_DIR)/budgets_pins_ss.txt $(NETLIST_DIR)/fold_engine.v $(ENGINE_SPEF) scripts/port_room.tcl
	@ROOM_LIBS="$(CHECK_LIBS_ss)" ROOM_NETLIST=$(NETLIST_DIR)/fold_engine.v ROOM_SPEF=$(ENGINE_SPEF) \
	    ROOM_SDC="$(CHECK_ENGINE_SDC)" ROOM_USE=$(FLAT_DIR)/budgets_pins_ss.txt ROOM_OUT=$(FLAT_DIR)/room_ss.txt \
	    sta -no_init -exit -threads $(CHECKS_THREADS) scripts/port_room.tcl > $(FLAT_DIR)/room_ss.log 2>&1; \
	    status=$$?; tail -1 $(FLAT_DIR)/room_ss.log; exit $$status

# The same checks on the late change's databases, views and sign-off
# reports, in a folder of their own. The targets are not run again, since
# the late change moves no cell and adds no register to a chain.
ECO_CHECK_VARS = CHECKS_DIR=$(FLOW_BUILD)/checks_eco \
    CHECK_ENGINE_DB=$(FLOW_BUILD)/fold_engine/eco/9_final.odb CHECK_TOP_DB=$(FLOW_BUILD)/ccs_top/eco/9_final.odb \
    CHECK_ENGINE_SPEF=$(FLOW_BUILD)/fold_engine/eco/9_final.spef CHECK_TOP_SPEF=$(FLOW_BUILD)/ccs_top/eco/9_final.spef \
    $(foreach corner,ss ff tt,CHECK_ENGINE_LIB_$(corner)=$(FLOW_BUILD)/fold_engine/eco/fold_engine_$(corner).lib) \
    IR_TOP_DB=$(FLOW_BUILD)/ccs_top/eco/9_final.odb IR_POWER=$(FLOW_BUILD)/signoff/ccs_top_eco/power/instances.tsv \
    IR_ENGINE_REPORT=$(FLOW_BUILD)/signoff/fold_engine_eco/report.json IR_CONFIG=signoff/ccs_top_eco.toml

# Each keeps going past a failing check, so that one miss does not hide
# the others.
.PHONY: flat-timing-eco checks-eco
flat-timing-eco:
	$(MAKE) --no-print-directory -k flat-timing $(ECO_CHECK_VARS)

checks-eco:
	$(MAKE) --no-print-directory -k scan-shift flat-timing ir-top $(ECO_CHECK_VARS)

bad-flat_unlinked:
	$(call expect_failure,flat_unlinked,flat-timing-ss,\
	    FLAT_NETLIST_EDIT=tests/cases/flat_unlinked/rename.sed,\
	    FLAT TIMING FAIL: ccs_top does not link)

bad-flat_partial_spef:
	$(call expect_failure,flat_partial_spef,flat-timing-ss,\
	    FLAT_SPEF_EDIT=tests/cases/flat_partial_spef/truncate.sed,\
	    FLAT TIMING FAIL: [0-9]+ loaded drivers without parasitics)

bad-flat_unparsed_spef:
	$(call expect_failure,flat_unparsed_spef,flat-timing-ff,\
	    FLAT_SPEF_EDIT=tests/cases/flat_unparsed_spef/garble.sed,\
	    FLAT TIMING FAIL: cannot read .*fold_engine.spef: .*syntax error)

bad-flat_hold_budget:
	@mkdir -p $(CHECKS_DIR)/flat_hold_budget
	sed -E -f tests/cases/flat_hold_budget/raise.sed constraints/fold_engine.func.sdc \
	    > $(CHECKS_DIR)/flat_hold_budget/fold_engine.func.sdc
	$(call expect_failure,flat_hold_budget,flat-timing-ff,\
	    CHECK_ENGINE_SDC=$(CHECKS_DIR)/flat_hold_budget/fold_engine.func.sdc,\
	    FLAT TIMING FAIL: .*inputs that arrive earlier than the partition.s hold budgets: beat_data input)

bad-flat_budget:
	@mkdir -p $(CHECKS_DIR)/flat_budget
	sed -E -f tests/cases/flat_budget/lower.sed constraints/fold_engine.func.sdc \
	    > $(CHECKS_DIR)/flat_budget/fold_engine.func.sdc
	$(call expect_failure,flat_budget,flat-timing-ss,\
	    CHECK_ENGINE_SDC=$(CHECKS_DIR)/flat_budget/fold_engine.func.sdc,\
	    FLAT TIMING FAIL: .*port budgets used beyond the partition.s SDC: .*rec_data output)

bad-flat_budget_unparsed:
	@mkdir -p $(CHECKS_DIR)/flat_budget_unparsed
	sed -E -f tests/cases/flat_budget_unparsed/fraction.sed constraints/fold_engine.func.sdc \
	    > $(CHECKS_DIR)/flat_budget_unparsed/fold_engine.func.sdc
	$(call expect_failure,flat_budget_unparsed,flat-timing-ss,\
	    CHECK_ENGINE_SDC=$(CHECKS_DIR)/flat_budget_unparsed/fold_engine.func.sdc,\
	    FLAT TIMING FAIL: budget line of .*fold_engine.func.sdc not understood: .set_input_delay .*-max 620.5 )

bad-flat_slew:
	@mkdir -p $(CHECKS_DIR)/flat_slew
	sed -E -f tests/cases/flat_slew/limit.sed constraints/ccs_top.func.sdc > $(CHECKS_DIR)/flat_slew/ccs_top.func.sdc
	$(call expect_failure,flat_slew,flat-timing-ss,\
	    CHECK_TOP_SDC=$(CHECKS_DIR)/flat_slew/ccs_top.func.sdc,\
	    FLAT TIMING FAIL: .*pins over their slew limit, worst .* against 40\.0)

bad-flat_missing_spef:
	$(call expect_failure,flat_missing_spef,flat-timing-ff,\
	    CHECK_TOP_SPEF=$(CHECKS_DIR)/absent/ccs_top.spef,\
	    FLAT TIMING FAIL: SPEF .*absent/ccs_top.spef is missing)

# ============================================================================
# Targets
# ============================================================================

.PHONY: targets targets-fold_engine targets-ccs_top

CHECK_ENGINE_FLOORPLAN_DB ?= $(FLOW_BUILD)/fold_engine/2_floorplan.odb
TARGETS_DIR := $(CHECKS_DIR)/targets

# Edit of the top database (bad case)
TARGETS_EDIT ?=

# $(call targets_step,step,database,files it writes,extra environment)
define targets_step
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(addprefix $(TARGETS_DIR)/,$(3))
	-@TARGETS_STEP=$(1) TARGETS_OUT=$(TARGETS_DIR) TARGETS_DB=$(2) $(4) \
	    openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/targets.tcl \
	    > $(TARGETS_DIR)/$(firstword $(3:.rows=)).log 2>&1 || tail -5 $(TARGETS_DIR)/$(firstword $(3:.rows=)).log
endef

# $(call targets_table,steps)
define targets_table
	@TARGETS_STEP=table TARGETS_PARTS="$(1)" TARGETS_OUT=$(TARGETS_DIR) tclsh scripts/targets.tcl \
	    | tee $(TARGETS_DIR)/table.txt; exit $${PIPESTATUS[0]}
endef

# $(call skew_step,corner)
define skew_step
	$(call targets_step,skew,$(CHECK_TOP_DB),skew_$(1).rows,TARGETS_CORNER=$(1) TARGETS_EDIT="$(TARGETS_EDIT)" \
	    TARGETS_LIBS="$(CHECK_LIBS_$(1)) $(CHECK_ENGINE_LIB_$(1))" TARGETS_SDC=constraints/ccs_top.func.sdc \
	    TARGETS_SPEF="$(if $(filter extracted,$(CHECKS_PARASITICS)),$(CHECK_TOP_SPEF))")
endef

ENGINE_TARGETS := floorplan partition
TOP_TARGETS    := top skew_ss skew_tt skew_ff

# A step that cannot run leaves no rows, which the table counts as a miss.
# The aclk tree is held to the clk tree at every corner.
define engine_targets
	$(call targets_step,floorplan,$(CHECK_ENGINE_FLOORPLAN_DB),floorplan.rows)
	$(call targets_step,partition,$(CHECK_ENGINE_DB),partition.rows slvt_fold_engine.counts)
endef
define top_targets
	$(call targets_step,top,$(CHECK_TOP_DB),top.rows slvt_ccs_top.counts partitions.counts,\
	    TARGETS_EDIT="$(TARGETS_EDIT)")
	$(call skew_step,ss)
	$(call skew_step,tt)
	$(call skew_step,ff)
endef

targets-fold_engine:
	$(engine_targets)
	$(call targets_table,$(ENGINE_TARGETS))

targets-ccs_top:
	$(top_targets)
	$(call targets_table,$(TOP_TARGETS))

targets:
	$(engine_targets)
	$(top_targets)
	$(call targets_table,$(ENGINE_TARGETS) $(TOP_TARGETS))

bad-targets_bad:
	$(call expect_failure,targets_bad,targets-ccs_top,TARGETS_EDIT=tests/cases/targets_bad/edit.tcl,\
	    Channel u_eng0 to u_eng1 +1[3-9]\.[0-9]+ um .*FAIL|Trace bus latency .*FAIL|SLVT share. ccs_top .*FAIL)

bad-targets_trace:
	$(call expect_failure,targets_trace,targets-ccs_top,TARGETS_EDIT=tests/cases/targets_trace/edit.tcl,\
	    Trace bus latency +2 of 257 bits off .*FAIL|trc_out_data.40. after 1 cycle|trc_out_data.197. after 3 cycles)

bad-targets_unparsed:
	$(call expect_failure,targets_unparsed,targets-ccs_top,\
	    CHECK_TOP_SPEF=tests/cases/targets_unparsed/ccs_top.spef,\
	    Skew aclk to clk at SS .*FAIL .*does not read: STA-1670|Skew aclk to clk at FF .*FAIL .*does not read)

bad-targets_missing:
	$(call expect_failure,targets_missing,targets-fold_engine,\
	    CHECK_ENGINE_FLOORPLAN_DB=$(CHECKS_DIR)/absent/2_floorplan.odb,\
	    floorplan targets +- +- +FAIL +not measured|TARGETS FAIL)
