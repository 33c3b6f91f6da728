# ============================================================================
# unit_area.mk: cells and area by unit, layout pictures by unit
# ============================================================================

FLOW_BUILD    ?= build
UNIT_AREA_DIR ?= $(FLOW_BUILD)/unit_area

# Kit masters that the netlists use
UNIT_KIT  := $(FLOW_HOME)/platforms/asap7
UNIT_LEFS := $(foreach flavour,L R SL,$(UNIT_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_128x64 fakeram7_256x256,\
                 $(UNIT_KIT)/lef/$(macro).lef)

.PHONY: unit-area

# ============================================================================
# Cells and area by unit
# ============================================================================

UNIT_ENGINE_NETLIST ?= $(FLOW_BUILD)/fold_engine/1_synth.v
UNIT_TOP_NETLIST    ?= $(FLOW_BUILD)/ccs_top/1_synth.v

$(UNIT_AREA_DIR)/fold_engine.txt: $(UNIT_ENGINE_NETLIST) scripts/unit_area.py
	@mkdir -p $(@D)
	python3 scripts/unit_area.py $< fold_engine --rules --lef $(UNIT_LEFS) > $@.tmp
	@mv $@.tmp $@

$(UNIT_AREA_DIR)/ccs_top.txt: $(UNIT_TOP_NETLIST) scripts/unit_area.py
	@mkdir -p $(@D)
	python3 scripts/unit_area.py $< ccs_top --rules --black-box fold_engine --lef $(UNIT_LEFS) > $@.tmp
	@mv $@.tmp $@

unit-area: $(UNIT_AREA_DIR)/fold_engine.txt $(UNIT_AREA_DIR)/ccs_top.txt
	@cat $^
