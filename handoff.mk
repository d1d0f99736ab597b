# Hand-off views of the routed top, with the tile's views beside them

HANDOFF_OUT := build/handoff
HANDOFF_STAMPS := $(HANDOFF_OUT)/stamps
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_TILE := $(HANDOFF_OUT)/tof_tile
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# libraries of each corner: cells, SRAMs and the tile
HANDOFF_LIB_slow := $(TOP_STDCELL_LIB)
HANDOFF_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_LIB_fast := $(TOP_STDCELL_LIB_FAST)
HANDOFF_MACRO_LIBS_slow := $(TOP_MACRO_LIBS)
HANDOFF_MACRO_LIBS_typ := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_typ_1p20V_25C.lib) $(TILE_VIEWS)/tof_tile_typ.lib
HANDOFF_MACRO_LIBS_fast := $(TOP_MACRO_LIBS_FAST)
HANDOFF_KIT_FILES := $(TOP_KIT_FILES) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$(corner)) $(HANDOFF_MACRO_LIBS_$(corner))) \
  $(PLATFORM_DIR)/rcx_patterns.rules

TILE_HANDOFF_FILES := tof_tile.lef $(foreach corner,$(HANDOFF_CORNERS),tof_tile_$(corner).lib) tof_tile.v tof_tile.spef tof_tile.gds
TOP_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tof_top_$(corner).spef)
TOP_HANDOFF_VIEWS := $(HANDOFF_OUT)/tof_top.gds $(HANDOFF_OUT)/tof_top.lef $(HANDOFF_OUT)/tof_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tof_top_$(corner).lib) $(TOP_HANDOFF_SPEF) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/tof_top_$(mode).sdc) $(HANDOFF_OUT)/tof_top_pins.txt \
  $(foreach file,$(TILE_HANDOFF_FILES),$(HANDOFF_TILE)/$(file))

.PHONY: top-handoff top-handoff-clean
top-handoff: $(TOP_HANDOFF_VIEWS)

HANDOFF_STAMP_FILES := $(foreach stage,views netlist pins tile,$(HANDOFF_STAMPS)/$(stage).sha)
$(HANDOFF_STAMP_FILES): private STAMPS := $(HANDOFF_STAMPS)
$(HANDOFF_STAMP_FILES) $(TOP_HANDOFF_VIEWS): private THREADS := 4

# Every session reads the top's layout with the settings of the top's stages.
handoff_env = $(top_env) HANDOFF=$(HANDOFF_OUT)

$(HANDOFF_LOGS) $(HANDOFF_TILE):
	mkdir -p $@

# abstract, parasitics, timing models and constraints
$(HANDOFF_STAMPS)/views.sha: $(TOP_OUT)/final.odb FORCE
	$(call stamp,views,$(TOP_OUT)/final.odb flow/top/handoff.tcl $(TOP_SDC_FILES) $(HANDOFF_KIT_FILES) $(LAYOUT_HOOKS) tools/tools.mk)
$(HANDOFF_OUT)/tof_top.lef: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=lef $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/lef.log)
$(TOP_HANDOFF_SPEF) &: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=spef $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/spef.log)
$(HANDOFF_OUT)/tof_top_%.lib: $(HANDOFF_STAMPS)/views.sha $(HANDOFF_OUT)/tof_top_%.spef | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=$* VIEW_LIB=$(HANDOFF_LIB_$*) VIEW_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$*)' \
	  $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/lib_$*.log)
$(HANDOFF_OUT)/tof_top_%.sdc: $(HANDOFF_STAMPS)/views.sha $(HANDOFF_OUT)/tof_top_slow.spef | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=$* VIEW_LIB=$(HANDOFF_LIB_slow) VIEW_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_slow)' \
	  $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

# routed netlist and GDS
$(HANDOFF_STAMPS)/netlist.sha: $(TOP_OUT)/final.odb FORCE
	$(call stamp,netlist,$(TOP_OUT)/final.v)
$(HANDOFF_OUT)/tof_top.v: $(HANDOFF_STAMPS)/netlist.sha
	cp $(TOP_OUT)/final.v $@
$(HANDOFF_OUT)/tof_top.gds: $(TOP_OUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

# pin order
$(HANDOFF_STAMPS)/pins.sha: $(TOP_OUT)/final.odb FORCE
	$(call stamp,pins,$(TOP_OUT)/final.def scripts/pin_order.py)
$(HANDOFF_OUT)/tof_top_pins.txt: $(HANDOFF_STAMPS)/pins.sha | $(HANDOFF_LOGS)
	python3 scripts/pin_order.py $(TOP_OUT)/final.def -o $@ > $(HANDOFF_LOGS)/pins.log

# The tile's views are named by their full path, as the top's stages read them, so that no rule of
# the tile's own flow runs from here.
$(HANDOFF_STAMPS)/tile.sha: FORCE
	$(call stamp,tile,$(foreach file,$(TILE_HANDOFF_FILES),$(TILE_VIEWS)/$(file)))
$(foreach file,$(TILE_HANDOFF_FILES),$(HANDOFF_TILE)/$(file)): $(HANDOFF_STAMPS)/tile.sha | $(HANDOFF_TILE)
	cp $(TILE_VIEWS)/$(@F) $@

top-handoff-clean:
	rm -rf $(HANDOFF_OUT)
