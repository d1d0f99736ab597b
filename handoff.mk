# Hand-off views of both levels: the tile's beside its build, the top's in a folder of their own

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Views that are committed under handoff/ and held equal to the built ones by sign-off
committed_views = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_pins.txt
COMMITTED := handoff

.PHONY: handoff-all handoff-commit top-handoff top-handoff-clean

# The top's views read the tile's, so the tile's are built first.
handoff-all:
	$(MAKE) handoff
	$(MAKE) top-handoff

# tile
# The Makefile's own rules give the abstract, the timing models, the logical netlist, the GDS and
# the SPEF. The mode constraints, the physical netlist and the pin order are added here.
TILE_MORE_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
  $(HANDOFF)/$(TOP)_physical.v $(HANDOFF)/$(TOP)_pins.txt
handoff: $(TILE_MORE_VIEWS)

$(HANDOFF)/$(TOP)_%.sdc: $(STAMPS)/handoff.sha
	mkdir -p $(@D)
	VIEW=$* VIEW_LIB=$(LIB_slow) VIEW_MACRO_LIBS='$(MACRO_LIBS)' $(call layout_stage,flow/handoff.tcl,$(LOGS)/handoff_$*.log)
$(HANDOFF)/$(TOP)_physical.v: $(HANDOFF)/$(TOP).v
	test -f $@
$(STAMPS)/handoff_pins.sha: $(OUT)/final.odb FORCE
	$(call stamp,handoff_pins,$(OUT)/final.def scripts/pin_order.py)
$(HANDOFF)/$(TOP)_pins.txt: $(STAMPS)/handoff_pins.sha
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(OUT)/final.def -o $@ > $(LOGS)/handoff_pins.log

# top
# The views are the released top's. HANDOFF_SOURCE may name a copy of a routed top, which is
# then read as it stands.
HANDOFF_OUT := build/handoff
HANDOFF_SOURCE ?= $(RELEASE_TOP)
HANDOFF_STAMPS := $(HANDOFF_OUT)/stamps
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_TILE := $(HANDOFF_OUT)/tof3_tile

# libraries of each corner: cells, SRAMs and the tile
HANDOFF_LIB_slow := $(TOP_STDCELL_LIB)
HANDOFF_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_LIB_fast := $(TOP_STDCELL_LIB_FAST)
HANDOFF_MACRO_LIBS_slow := $(TOP_MACRO_LIBS)
HANDOFF_MACRO_LIBS_typ := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_typ_1p20V_25C.lib) $(TILE_VIEWS)/tof3_tile_typ.lib
HANDOFF_MACRO_LIBS_fast := $(TOP_MACRO_LIBS_FAST)
HANDOFF_KIT_FILES := $(TOP_KIT_FILES) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB_$(corner)) $(HANDOFF_MACRO_LIBS_$(corner)))

TILE_HANDOFF_FILES := $(call committed_views,tof3_tile) tof3_tile.v tof3_tile_physical.v tof3_tile.spef tof3_tile.gds
TOP_HANDOFF_VIEWS := $(addprefix $(HANDOFF_OUT)/,$(call committed_views,tof3_top) \
  tof3_top.v tof3_top_physical.v tof3_top.spef tof3_top.gds) \
  $(foreach file,$(TILE_HANDOFF_FILES),$(HANDOFF_TILE)/$(file))

top-handoff: $(TOP_HANDOFF_VIEWS)

# The top's sign-off holds the committed views equal to these.
signoff-top: top-handoff

HANDOFF_STAMP_FILES := $(foreach stage,views pins tile,$(HANDOFF_STAMPS)/$(stage).sha)
$(HANDOFF_STAMP_FILES): private STAMPS := $(HANDOFF_STAMPS)
$(HANDOFF_STAMP_FILES) $(TOP_HANDOFF_VIEWS): private THREADS := 4

# Every session reads the top's layout with the settings of the top's stages.
handoff_env = $(top_env) OUT=$(HANDOFF_SOURCE) HANDOFF=$(HANDOFF_OUT)

$(HANDOFF_LOGS) $(HANDOFF_TILE):
	mkdir -p $@

# abstract, netlists, timing models and constraints
$(HANDOFF_STAMPS)/views.sha: private STAMP_EXTRA := $(foreach corner,$(HANDOFF_CORNERS),$(CAP_SCALE_$(corner)))
$(HANDOFF_STAMPS)/views.sha: $(HANDOFF_SOURCE)/final.odb FORCE
	$(call stamp,views,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef flow/top/handoff.tcl \
	  $(TOP_SDC_FILES) $(HANDOFF_KIT_FILES) $(LAYOUT_HOOKS) tools/tools.mk)
$(HANDOFF_OUT)/tof3_top.lef: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=lef $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/lef.log)
$(HANDOFF_OUT)/tof3_top.v $(HANDOFF_OUT)/tof3_top_physical.v &: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=netlist $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/netlist.log)
$(HANDOFF_OUT)/tof3_top_%.lib: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=$* VIEW_LIB=$(HANDOFF_LIB_$*) VIEW_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$*)' \
	  VIEW_CAP_SCALE=$(CAP_SCALE_$*) $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/lib_$*.log)
$(HANDOFF_OUT)/tof3_top_%.sdc: $(HANDOFF_STAMPS)/views.sha | $(HANDOFF_LOGS)
	$(handoff_env) VIEW=$* VIEW_LIB=$(HANDOFF_LIB_slow) VIEW_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_slow)' \
	  $(call layout_stage,flow/top/handoff.tcl,$(HANDOFF_LOGS)/sdc_$*.log)

# The SPEF is the one extraction of the final stage, unscaled. The kit gives one set of extraction
# rules and no interconnect corners; the timing models scale its capacitance as sign-off does.
$(HANDOFF_OUT)/tof3_top.spef: $(HANDOFF_STAMPS)/views.sha
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/tof3_top_$(corner).spef)
	cp $(HANDOFF_SOURCE)/final.spef $@

# GDS with the tiles' and SRAMs' layouts merged in
$(HANDOFF_OUT)/tof3_top.gds: $(HANDOFF_SOURCE)/final.gds
	mkdir -p $(@D)
	cp $< $@

# pin order
$(HANDOFF_STAMPS)/pins.sha: $(HANDOFF_SOURCE)/final.odb FORCE
	$(call stamp,pins,$(HANDOFF_SOURCE)/final.def scripts/pin_order.py)
$(HANDOFF_OUT)/tof3_top_pins.txt: $(HANDOFF_STAMPS)/pins.sha | $(HANDOFF_LOGS)
	python3 scripts/pin_order.py $(HANDOFF_SOURCE)/final.def -o $@ > $(HANDOFF_LOGS)/pins.log

# The tile's views are named by their full path, as the top's stages read them, and copied once the
# tile's hand-off is built.
$(HANDOFF_STAMPS)/tile.sha: handoff FORCE
	$(call stamp,tile,$(foreach file,$(TILE_HANDOFF_FILES),$(TILE_VIEWS)/$(file)))
$(foreach file,$(TILE_HANDOFF_FILES),$(HANDOFF_TILE)/$(file)): $(HANDOFF_STAMPS)/tile.sha | $(HANDOFF_TILE)
	cp $(TILE_VIEWS)/$(@F) $@

top-handoff-clean:
	rm -rf $(HANDOFF_OUT)

# committed copies
# The views must carry nothing of the build that made them: no tool version, date or folder.
COMMITTED_TILE := $(addprefix $(HANDOFF_TILE)/,$(call committed_views,tof3_tile))
COMMITTED_TOP := $(addprefix $(HANDOFF_OUT)/,$(call committed_views,tof3_top))
BUILD_TRACES := $(VIEW_VERSION_TRACE)|$(CURDIR)|$(or $(realpath build),$(CURDIR)/build)|[0-9]{4}-[0-9]{2}-[0-9]{2}|[0-9]{2}:[0-9]{2}:[0-9]{2}

handoff-commit:
	ls $(COMMITTED_TILE) $(COMMITTED_TOP) > /dev/null
	if grep -n -E '$(BUILD_TRACES)' $(COMMITTED_TILE) $(COMMITTED_TOP); then \
	  echo "handoff-commit: the views above hold text of the build"; exit 1; fi
	mkdir -p $(COMMITTED)/tof3_tile $(COMMITTED)/tof3_top
	cp $(COMMITTED_TILE) $(COMMITTED)/tof3_tile/
	cp $(COMMITTED_TOP) $(COMMITTED)/tof3_top/
