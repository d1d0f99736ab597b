# Top level: synthesis with the tiles and SRAMs as black boxes, floorplan, power grid,
# placement with scan, global route and a picture

TOP_OUT := build/tof_top
TOP_STAMPS := $(TOP_OUT)/stamps
TOP_REPORTS := $(TOP_OUT)/reports
TOP_LOGS := $(TOP_OUT)/logs
TOP_NETLIST := $(TOP_OUT)/synth.v
TOP_FLOW_SDC := constraints/tof_top.flow.sdc
TOP_SDC_FILES := $(TOP_FLOW_SDC) constraints/tof_top.func.sdc constraints/tof_top.shift.sdc constraints/tof_top.common.sdc

# RTL of the top without the tile's own units, which come in as the tile's views
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
TOP_RTL := $(call json_files,designs/tof_top.json)
TILE_RTL := $(call json_files,designs/tof_tile.json)
TOP_SHARED_RTL := rtl/tof_pkg.sv rtl/clock_gate.sv
TOP_SYNTH_RTL := $(filter-out $(filter-out $(TOP_SHARED_RTL),$(TILE_RTL)),$(TOP_RTL))

# Sign-off reads the flow platform's copy of the kit, whose via rules, TopMetal1 pitch and cell
# timing differ from the PDK's own files, so the top is built on that copy.
TOP_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TOP_STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# macros: the kit's SRAMs and the placed tile
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TILE_VIEWS ?= build/tof_tile/views
TILE_LEF := $(TILE_VIEWS)/tof_tile.lef
TILE_LIB_slow := $(TILE_VIEWS)/tof_tile_slow.lib
TOP_MACRO_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_LEF)
TOP_MACRO_LIBS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(name)_slow_1p08V_125C.lib) $(TILE_LIB_slow)

# Settings that every top stage gets in its environment, in place of the tile's.
top_env = OUT=$(TOP_OUT) TOP=tof_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_FLOW_SDC) \
  REPORTS=$(TOP_REPORTS) STAGES=$(TOP_OUT)/synth_stages \
  TECH_LEF=$(TOP_TECH_LEF) STDCELL_LEF=$(TOP_STDCELL_LEF) STDCELL_LIB=$(TOP_STDCELL_LIB) \
  MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)'
TOP_KIT_FILES := $(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_STDCELL_LIB) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(PLATFORM_DIR)/setRC.tcl
TOP_STAGE_COMMON := flow/top/load.tcl $(TOP_SDC_FILES) $(TOP_KIT_FILES) tools/tools.mk

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-picture top-clean

# The stamps follow the tile's scheme in a folder of their own. The setting is private, so the
# tile's views, which these stages need, keep their own stamps.
TOP_STAMP_FILES := $(foreach stage,synth floorplan pdn place groute,$(TOP_STAMPS)/$(stage).sha)
$(TOP_STAMP_FILES): private STAMPS := $(TOP_STAMPS)

$(TOP_OUT) $(TOP_REPORTS) $(TOP_LOGS):
	mkdir -p $@

# synthesis
top-synth: $(TOP_NETLIST)
$(TOP_STAMPS)/synth.sha: $(TILE_LEF) $(TILE_LIB_slow) FORCE
	$(call stamp,synth,$(TOP_SYNTH_RTL) $(TOP_SDC_FILES) $(TOP_KIT_FILES) tools/synth.tcl tools/tools.mk)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha | $(TOP_REPORTS) $(TOP_LOGS)
	rm -rf $(TOP_OUT)/synth_stages
	$(top_env) RTL_FILES='$(TOP_SYNTH_RTL)' $(call synthesize,$(TOP_LOGS)/synth.log)

# floorplan: macros, rows, blockages and pins
top-floorplan: $(TOP_OUT)/floorplan.odb
$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) FORCE
	$(call stamp,floorplan,$(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_STAGE_COMMON))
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

# global route, for congestion
top-groute: $(TOP_OUT)/groute.odb
$(TOP_STAMPS)/groute.sha: $(TOP_OUT)/place.odb FORCE
	$(call stamp,groute,$(TOP_OUT)/place.odb flow/top/groute.tcl flow/top/regions.tcl $(TOP_STAGE_COMMON))
$(TOP_OUT)/groute.odb: $(TOP_STAMPS)/groute.sha
	$(top_env) $(call layout_stage,flow/top/groute.tcl,$(TOP_LOGS)/groute.log)

# picture of the placed top
top-picture: $(TOP_OUT)/tof_top.png
$(TOP_OUT)/tof_top.png: $(TOP_OUT)/place.odb flow/top/picture.tcl
	$(top_env) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-clean:
	rm -rf $(TOP_OUT)
