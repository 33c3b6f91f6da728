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

.PHONY: unit-area pictures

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

# ============================================================================
# Layout pictures
# ============================================================================

PICTURE_DIR          ?= $(FLOW_BUILD)/pictures
PICTURE_SIZE         ?= 800
PICTURE_ENGINE_DB    ?= $(FLOW_BUILD)/fold_engine/5_place.odb
PICTURE_TOP_DB       ?= $(FLOW_BUILD)/ccs_top/5_place.odb
PICTURE_ENGINE_SYNTH ?= $(UNIT_ENGINE_NETLIST)
PICTURE_TOP_SYNTH    ?= $(UNIT_TOP_NETLIST)
PICTURE_ENGINE_GDS   ?= $(FLOW_BUILD)/fold_engine/9_final.gds
PICTURE_TOP_GDS      ?= $(FLOW_BUILD)/ccs_top/9_final.gds
PICTURE_LIMIT        := 307200

PICTURE_SCRIPTS := flow/lib/picture.tcl flow/lib/picture.py scripts/unit_area.py

# The placed cells take the units of their names in the synthesized netlist.
# Cells that placement added are attributed by their loads, as in the table.
# $(call placed_picture,level,database,synthesized netlist,unit_area options)
define placed_picture
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(2) PICTURE_OUT=$(PICTURE_DIR)/$(1)_placed PICTURE_NETLIST=$(PICTURE_DIR)/$(1)_placed.v \
	    openroad -exit -no_init -no_splash -threads 1 flow/lib/picture.tcl > $(PICTURE_DIR)/$(1)_placed.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/$(1)_placed.log; exit 1; }
	python3 scripts/unit_area.py $(PICTURE_DIR)/$(1)_placed.v $(1) --synthesis $(3) $(4) --lef $(UNIT_LEFS) \
	    --units-out $(PICTURE_DIR)/$(1)_placed.units > $(PICTURE_DIR)/$(1)_placed.txt
	python3 flow/lib/picture.py $(PICTURE_DIR)/$(1)_placed.boxes $@ --units $(PICTURE_DIR)/$(1)_placed.units \
	    --size $(PICTURE_SIZE)
	$(call picture_limit)
endef

define picture_limit
	@test $$(stat -c %s $@) -le $(PICTURE_LIMIT) || { echo "$@: $$(stat -c %s $@) bytes, over 300 kB"; exit 1; }
endef

$(PICTURE_DIR)/fold_engine_placed.png: $(PICTURE_ENGINE_DB) $(PICTURE_ENGINE_SYNTH) $(PICTURE_SCRIPTS)
	$(call placed_picture,fold_engine,$(PICTURE_ENGINE_DB),$(PICTURE_ENGINE_SYNTH),)

$(PICTURE_DIR)/ccs_top_placed.png: $(PICTURE_TOP_DB) $(PICTURE_TOP_SYNTH) $(PICTURE_SCRIPTS)
	$(call placed_picture,ccs_top,$(PICTURE_TOP_DB),$(PICTURE_TOP_SYNTH),--black-box fold_engine)

$(PICTURE_DIR)/fold_engine_routed.png: $(PICTURE_ENGINE_GDS) scripts/layout_picture.py
	@mkdir -p $(@D)
	python3 scripts/layout_picture.py $< $@ $(PICTURE_SIZE) M6
	$(call picture_limit)

$(PICTURE_DIR)/ccs_top_routed.png: $(PICTURE_TOP_GDS) scripts/layout_picture.py
	@mkdir -p $(@D)
	python3 scripts/layout_picture.py $< $@ $(PICTURE_SIZE) M7
	$(call picture_limit)

pictures: $(addprefix $(PICTURE_DIR)/,fold_engine_placed.png ccs_top_placed.png fold_engine_routed.png \
              ccs_top_routed.png)
