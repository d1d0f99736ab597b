# Top level: synthesis with the tiles and SRAMs as black boxes, then floorplan, power grid,
# placement with scan, clock trees, routing, fill, final checks and the GDS

TOP_OUT := build/tof3_top
TOP_STAMPS := $(TOP_OUT)/stamps
TOP_REPORTS := $(TOP_OUT)/reports
TOP_LOGS := $(TOP_OUT)/logs
TOP_NETLIST := $(TOP_OUT)/synth.v
TOP_FLOW_SDC := constraints/tof3_top.flow.sdc
TOP_SDC_FILES := $(TOP_FLOW_SDC) constraints/tof3_top.func.sdc constraints/tof3_top.shift.sdc constraints/tof3_top.common.sdc

# RTL of the top without the tile's own units, which come in as the tile's views
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
TOP_RTL := $(call json_files,designs/tof3_top.json)
TILE_RTL := $(call json_files,designs/tof3_tile.json)
TOP_SHARED_RTL := rtl/tof_pkg.sv rtl/clock_gate.sv
TOP_SYNTH_RTL := $(filter-out $(filter-out $(TOP_SHARED_RTL),$(TILE_RTL)),$(TOP_RTL))

# Sign-off reads the flow platform's copy of the kit, whose via rules, TopMetal1 pitch and cell
# timing differ from the PDK's own files, so the top is built on that copy.
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TOP_STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# macros: the kit's SRAMs and the routed tile
# The tile's views are named by their full path, so that the top can read another tile's views
# (TILE_VIEWS). The top's synthesis waits for the tile's hand-off, which make -j needs.
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TILE_VIEWS ?= $(CURDIR)/build/tof3_tile/handoff
TILE_LEF := $(TILE_VIEWS)/tof3_tile.lef
TILE_LIB_slow := $(TILE_VIEWS)/tof3_tile_slow.lib
TILE_LIB_fast := $(TILE_VIEWS)/tof3_tile_fast.lib
TILE_GDS := $(TILE_VIEWS)/tof3_tile.gds
$(TILE_LEF) $(TILE_LIB_slow) $(TILE_LIB_fast) $(TILE_GDS): handoff
TOP_MACRO_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_LEF)
TOP_MACRO_LIBS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_slow_1p08V_125C.lib) $(TILE_LIB_slow)
TOP_MACRO_LIBS_FAST := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) $(TILE_LIB_fast)
TOP_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(name).gds) $(TILE_GDS)

# Settings that every top stage gets in its environment, in place of the tile's.
top_env = OUT=$(TOP_OUT) TOP=tof3_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_FLOW_SDC) \
  REPORTS=$(TOP_REPORTS) STAGES=$(TOP_OUT)/synth_stages \
  TECH_LEF=$(TOP_TECH_LEF) STDCELL_LEF=$(TOP_STDCELL_LEF) STDCELL_LIB=$(TOP_STDCELL_LIB) \
  MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
  FAST_LIB=$(TOP_STDCELL_LIB_FAST) MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)'
TOP_KIT_FILES := $(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_STDCELL_LIB) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(PLATFORM_DIR)/setRC.tcl
TOP_STAGE_COMMON := flow/top/load.tcl flow/extraction.tcl $(TOP_SDC_FILES) $(TOP_KIT_FILES) $(LAYOUT_HOOKS) tools/tools.mk
TOP_ROUTE_COMMON := flow/top/corners.tcl flow/top/regions.tcl flow/top/ties.tcl flow/extraction.tcl $(TOP_SDC_FILES) $(TOP_KIT_FILES) \
  $(TOP_STDCELL_LIB_FAST) $(TOP_MACRO_LIBS_FAST) $(PLATFORM_DIR)/rcx_patterns.rules $(LAYOUT_HOOKS) tools/tools.mk

.PHONY: top-synth top-floorplan top-pdn top-place top-spares top-cts top-groute top-antenna top-droute top-antfix top-fill top-metal-fill \
  top-final top-gds top-picture top-antenna-check top-routed top-clean

# The stamps follow the tile's scheme in a folder of their own. The setting is private, so the
# tile's views, which these stages need, keep their own stamps.
TOP_STAMP_FILES := $(foreach stage,synth floorplan pdn place spares cts groute antenna droute antfix fill metal_fill final gds picture,$(TOP_STAMPS)/$(stage).sha)
$(TOP_STAMP_FILES): private STAMPS := $(TOP_STAMPS)

# Every top stage runs on four threads, whatever the tile's stages are given.
TOP_STAGE_OUTPUTS := $(foreach stage,synth floorplan pdn place spares cts groute antenna route route_fixed fill metal_fill final,$(TOP_OUT)/$(stage).odb)
$(TOP_STAMP_FILES) $(TOP_STAGE_OUTPUTS) $(TOP_NETLIST): private THREADS := 4

$(TOP_OUT) $(TOP_REPORTS) $(TOP_LOGS):
	mkdir -p $@

# synthesis
# The netlist is synthesized with release 2.7's register bridge and then edited to the current
# one, so that the rest of the top keeps release 2.7's mapping (flow/top/bridge_edit.py).
# Sign-off's equivalence check compares the edited netlist with the RTL.
TOP_BRIDGE_BASE := flow/top/reg_bridge_base.sv
TOP_SYNTH_BASE_RTL := $(subst rtl/reg_bridge.sv,$(TOP_BRIDGE_BASE),$(TOP_SYNTH_RTL))
top-synth: $(TOP_NETLIST)
$(TOP_STAMPS)/synth.sha: $(TILE_LEF) $(TILE_LIB_slow) FORCE
	$(call stamp,synth,$(TOP_SYNTH_BASE_RTL) flow/top/bridge_edit.py $(TOP_SDC_FILES) $(TOP_KIT_FILES) \
	  tools/synth.tcl tools/tools.mk)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha | $(TOP_REPORTS) $(TOP_LOGS)
	rm -rf $(TOP_OUT)/synth_stages
	$(top_env) RTL_FILES='$(TOP_SYNTH_BASE_RTL)' NETLIST=$(TOP_OUT)/synth_base.v $(call synthesize,$(TOP_LOGS)/synth.log)
	python3 flow/top/bridge_edit.py $(TOP_OUT)/synth_base.v $@

# floorplan: macros, rows, blockages and pins
top-floorplan: $(TOP_OUT)/floorplan.odb
TOP_PIN_ASSIGNMENT := flow/top/tof3_top.pins
$(TOP_STAMPS)/floorplan.sha: private STAMP_EXTRA := pins_by_rule=$(PINS_BY_RULE)
$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call stamp,floorplan,$(TOP_NETLIST) flow/top/floorplan.tcl flow/outline.tcl flow/pin_assignment.tcl \
	  $(if $(filter 1,$(PINS_BY_RULE)),,$(TOP_PIN_ASSIGNMENT)) $(TOP_STAGE_COMMON))
$(TOP_OUT)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(top_env) $(call layout_stage,flow/top/floorplan.tcl,$(TOP_LOGS)/floorplan.log)

# power grid
top-pdn: $(TOP_OUT)/pdn.odb
$(TOP_STAMPS)/pdn.sha: $(TOP_OUT)/floorplan.odb FORCE
	$(call stamp,pdn,$(TOP_OUT)/floorplan.odb flow/top/pdn.tcl $(TOP_STAGE_COMMON))
$(TOP_OUT)/pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(top_env) $(call layout_stage,flow/top/pdn.tcl,$(TOP_LOGS)/pdn.log)

# placement with scan swap and chains
top-place: $(TOP_OUT)/place.odb
$(TOP_STAMPS)/place.sha: $(TOP_OUT)/pdn.odb FORCE
	$(call stamp,place,$(TOP_OUT)/pdn.odb flow/top/place.tcl flow/top/scan.tcl flow/top/regions.tcl $(TOP_STAGE_COMMON))
$(TOP_OUT)/place.odb: $(TOP_STAMPS)/place.sha
	$(top_env) $(call layout_stage,flow/top/place.tcl,$(TOP_LOGS)/place.log)

# spare cells
top-spares: $(TOP_OUT)/spares.odb
$(TOP_STAMPS)/spares.sha: $(TOP_OUT)/place.odb FORCE
	$(call stamp,spares,$(TOP_OUT)/place.odb flow/top/spares.tcl flow/spare_cells.tcl flow/top/regions.tcl $(TOP_STAGE_COMMON))
$(TOP_OUT)/spares.odb: $(TOP_STAMPS)/spares.sha
	$(top_env) $(call layout_stage,flow/top/spares.tcl,$(TOP_LOGS)/spares.log)

# Stages after placement are timed at the slow and fast corners.
# $(call top_route_stage,NAME,INPUT,SCRIPT,OUTPUT,MORE_FILES)
define top_route_stage
$(TOP_STAMPS)/$(1).sha: $(TOP_OUT)/$(2).odb FORCE
	$$(call stamp,$(1),$(TOP_OUT)/$(2).odb $(3) $(5) $$(TOP_ROUTE_COMMON))
$(TOP_OUT)/$(4).odb: $(TOP_STAMPS)/$(1).sha
	$$(top_env) $$(call layout_stage,$(3),$(TOP_LOGS)/$(1).log)
endef

top-cts: $(TOP_OUT)/cts.odb
top-groute: $(TOP_OUT)/groute.odb
top-antenna: $(TOP_OUT)/antenna.odb
top-droute: $(TOP_OUT)/route.odb
top-fill: $(TOP_OUT)/fill.odb
top-metal-fill: $(TOP_OUT)/metal_fill.odb
top-final: $(TOP_OUT)/final.odb
$(eval $(call top_route_stage,cts,spares,flow/top/cts.tcl,cts,flow/top/trees.tcl))
$(eval $(call top_route_stage,groute,cts,flow/top/groute.tcl,groute))
$(eval $(call top_route_stage,antenna,groute,flow/top/antenna.tcl,antenna))
$(eval $(call top_route_stage,droute,antenna,flow/top/droute.tcl,route))

# The layout tool's antenna check passes nets into the tiles that OpenROAD's, which sign-off runs,
# fails. OpenROAD checks the routed top, and the pins that it names get diodes.
# $(call antenna_check,DEF,REPORT,LOG)
antenna_check = $(top_env) ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) openroad -no_init -no_splash -exit \
  flow/top/antenna_check.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
top-antfix: $(TOP_OUT)/route_fixed.odb
$(TOP_STAMPS)/antfix.sha: $(TOP_OUT)/route.odb FORCE
	$(call stamp,antfix,$(TOP_OUT)/route.odb flow/top/antenna_check.tcl scripts/antenna_pins.py \
	  flow/top/antenna_fix.tcl $(TOP_ROUTE_COMMON))
$(TOP_OUT)/route_fixed.odb: $(TOP_STAMPS)/antfix.sha
	$(call antenna_check,$(TOP_OUT)/route.def,$(TOP_REPORTS)/antenna_openroad_route.txt,$(TOP_LOGS)/antenna_check_route.log)
	python3 scripts/antenna_pins.py $(TOP_REPORTS)/antenna_openroad_route.txt -o $(TOP_OUT)/antenna_pins.txt
	$(top_env) ANTENNA_PINS=$(TOP_OUT)/antenna_pins.txt $(call layout_stage,flow/top/antenna_fix.tcl,$(TOP_LOGS)/antfix.log)

$(eval $(call top_route_stage,fill,route_fixed,flow/top/fill.tcl,fill,flow/top/rails.tcl))
# metal fill (runs/fill_plan_2_5.rst): Metal1 to Metal5 on the merged layout, TopMetal in bands
TOP_METAL_FILL_FILES := flow/top/metal_fill.tcl flow/metal_fill_lib.tcl flow/fill_shapes.py flow/top/fill_rules.json \
  flow/tile_fill_lanes.tcl scripts/fill_lanes.py $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(name).gds) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map
$(eval $(call top_route_stage,metal_fill,fill,flow/top/metal_fill.tcl,metal_fill,$(TOP_METAL_FILL_FILES)))
$(eval $(call top_route_stage,final,metal_fill,flow/top/final.tcl,final,flow/extraction.tcl))

# GDS: the routed DEF merged with the layouts of the cells, the SRAMs and the tile
top-gds: $(TOP_OUT)/final.gds
$(TOP_STAMPS)/gds.sha: $(TOP_OUT)/final.odb FORCE
	$(call stamp,gds,$(TOP_OUT)/final.def flow/top/gds.py $(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_MACRO_LEFS) \
	  $(TOP_GDS_CELLS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map)
$(TOP_OUT)/final.gds: $(TOP_STAMPS)/gds.sha
	klayout -b -zz -r flow/top/gds.py -rd source=$(TOP_OUT)/final.def -rd gds=$@ -rd top=tof3_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_MACRO_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
	  > $(TOP_LOGS)/gds.log 2>&1 || { grep -v 'No mapping' $(TOP_LOGS)/gds.log | tail -30; exit 1; }

# pictures of the routed top and of its global routes' congestion, with copies for the documents
DOC_IMAGES := doc/images
top-picture: $(TOP_OUT)/tof3_top.png $(TOP_OUT)/congestion.png $(TOP_OUT)/tof3_top_fill.png
$(TOP_STAMPS)/picture.sha: $(TOP_OUT)/final.odb FORCE
	$(call stamp,picture,$(TOP_OUT)/final.def $(TOP_OUT)/groute.guide flow/top/picture.tcl flow/top/congestion.py)
$(TOP_OUT)/tof3_top.png: $(TOP_STAMPS)/picture.sha
	mkdir -p $(DOC_IMAGES)
	$(top_env) DOC_IMAGE=$(DOC_IMAGES)/tof3_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
# the filled top from its GDS, whole and at the corner of tile 2, lane 0's table and the empty column
$(TOP_OUT)/tof3_top_fill.png: $(TOP_OUT)/final.gds flow/top/fill_picture.py
	mkdir -p $(DOC_IMAGES)
	QT_QPA_PLATFORM=offscreen klayout -b -zz -r flow/top/fill_picture.py -rd gds=$(TOP_OUT)/final.gds -rd whole=$@ \
	  -rd crop=$(TOP_OUT)/tof3_top_fill_crop.png -rd box="840 380 960 470" -rd width=1200 > $(TOP_LOGS)/fill_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/fill_picture.log; exit 1; }
	cp $@ $(DOC_IMAGES)/tof3_top_fill.png
	cp $(TOP_OUT)/tof3_top_fill_crop.png $(DOC_IMAGES)/tof3_top_fill_crop.png

$(TOP_OUT)/congestion.png: $(TOP_STAMPS)/picture.sha
	mkdir -p $(DOC_IMAGES)
	python3 flow/top/congestion.py --guides $(TOP_OUT)/groute.guide --floorplan $(TOP_REPORTS)/floorplan.txt \
	  --die $(TOP_OUT)/final.def -o $@ > $(TOP_LOGS)/congestion.log
	python3 flow/top/congestion.py --guides $(TOP_OUT)/groute.guide --floorplan $(TOP_REPORTS)/floorplan.txt \
	  --die $(TOP_OUT)/final.def --scale 2 -o $(DOC_IMAGES)/tof3_top_congestion.png >> $(TOP_LOGS)/congestion.log

# OpenROAD's antenna check of the final top, which must find nothing
top-antenna-check: $(TOP_REPORTS)/antenna_openroad_final.txt
$(TOP_REPORTS)/antenna_openroad_final.txt: $(TOP_OUT)/final.odb flow/top/antenna_check.tcl scripts/antenna_pins.py
	$(call antenna_check,$(TOP_OUT)/final.def,$@.new,$(TOP_LOGS)/antenna_check_final.log)
	python3 scripts/antenna_pins.py $@.new -o $(TOP_OUT)/antenna_pins_final.txt --none
	mv $@.new $@

top-routed: top-gds top-picture top-antenna-check

top-clean:
	rm -rf $(TOP_OUT)

# repair buffers, diodes and ties of the released top by cause, with the setup slack that each
# buffered driver has once the buffers are taken out again
CAUSES_FINAL ?= $(RELEASE_TOP)
CAUSES_BASE ?= $(TOP_OUT)
CAUSES_OUT := build/causes
CAUSES_STAGES := $(foreach stage,place spares cts groute antenna,--stage $(stage)=$(CAUSES_BASE)/$(stage).def)
.PHONY: top-causes
top-causes:
	mkdir -p $(CAUSES_OUT)/reports
	python3 scripts/cell_causes.py $(CAUSES_FINAL)/final.def $(CAUSES_STAGES) --rows $(CAUSES_OUT)/repair_rows.tsv > /dev/null
	$(top_env) OUT=$(CAUSES_OUT) CAUSES_DB=$(CAUSES_FINAL)/final.odb CAUSES_ROWS=$(CAUSES_OUT)/repair_rows.tsv \
	  CAUSES_SLACK=$(CAUSES_OUT)/repair_slack.tsv $(call layout_stage,flow/top/causes.tcl,$(CAUSES_OUT)/causes.log)
	python3 scripts/cell_causes.py $(CAUSES_FINAL)/final.def $(CAUSES_STAGES) --slack $(CAUSES_OUT)/repair_slack.tsv \
	  | tee $(CAUSES_OUT)/causes.txt

# The flow's own power estimate of each saved stage, at the typical corner, with the activity of a
# sign-off run of the top, so that a change can be judged at placement. The tiles and the SRAMs'
# access power are added by scripts/power_estimates.py from the tile's run and the configuration.
POWER_RUN ?= build/signoff_top_full
POWER_STAGES ?= place cts groute final
POWER_OUT := $(TOP_OUT)/power
TOP_TYPICAL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_TYPICAL_MACRO_LIBS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_typ_1p20V_25C.lib) $(TILE_VIEWS)/tof3_tile_typ.lib
.PHONY: top-power-estimates
top-power-estimates:
	mkdir -p $(POWER_OUT)
	$(foreach stage,$(POWER_STAGES),$(top_env) POWER_STAGE=$(stage) POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	  POWER_REPORT=$(POWER_OUT)/$(stage).txt TYPICAL_LIB=$(TOP_TYPICAL_LIB) TYPICAL_MACRO_LIBS='$(TOP_TYPICAL_MACRO_LIBS)' \
	  $(call layout_stage,flow/top/power.tcl,$(TOP_LOGS)/power_$(stage).log) &&) true
