# Engineering changes on a routed level, each in eco/NAME/: make eco ECO=NAME, make eco-signoff ECO=NAME

ECOS := $(patsubst eco/%/,%,$(sort $(wildcard eco/*/)))

.PHONY: eco eco-signoff signoff-ecos

ifdef ECO
ECO_DIR ?= eco/$(ECO)
ECO_OUT := build/eco/$(ECO)
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH := $(ECO_DIR)/change.patch
ECO_SIGNOFF ?= signoff/eco/$(ECO).toml
ifeq ($(wildcard $(ECO_DIR)/settings.mk),)
$(error no change $(ECO): $(ECO_DIR)/settings.mk is missing)
endif
include $(ECO_DIR)/settings.mk

# The start is the level's routed database, which make rebuilds from the frozen RTL and
# scripts. ECO_START may name a copy instead, with its netlist beside it, and the sign-off
# run then needs ECO_SIGNOFF_FLAGS='-D base=FOLDER' to compare with that copy.
ECO_START_tile := build/tof3_tile/final.odb
ECO_START_top := $(TOP_OUT)/final.odb
ECO_START ?= $(ECO_START_$(ECO_LEVEL))
ECO_BASE_NETLIST := $(dir $(ECO_START))synth.v

# level settings
ECO_ENV_tile :=
ECO_ENV_top = $(top_env)
ECO_RTL_tile = $(RTL_FILES)
ECO_RTL_top = $(TOP_SYNTH_RTL)
ECO_DESIGN_tile := designs/tof3_tile.json
ECO_DESIGN_top := designs/tof3_top.json
ECO_DEFINES_tile :=
ECO_DEFINES_top :=
ECO_METAL_FILL_tile := flow/metal_fill.tcl
ECO_METAL_FILL_top := flow/top/metal_fill.tcl
ECO_METAL_FILL_FILES_tile = $(METAL_FILL_FILES)
ECO_METAL_FILL_FILES_top = $(TOP_METAL_FILL_FILES)
ECO_FINAL_tile := flow/final.tcl
ECO_FINAL_top := flow/top/final.tcl
ECO_COMMON_tile = $(ROUTE_COMMON)
ECO_COMMON_top = $(TOP_ROUTE_COMMON)
ECO_TOP_tile := tof3_tile
ECO_TOP_top := tof3_top
ECO_GDS_SCRIPT_tile := flow/gds.py
ECO_GDS_SCRIPT_top := flow/top/gds.py
ECO_GDS_LEFS_tile = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)
ECO_GDS_LEFS_top = $(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_MACRO_LEFS)
ECO_GDS_CELLS_tile = $(CELL_GDS) $(MACRO_GDS)
ECO_GDS_CELLS_top = $(TOP_GDS_CELLS)

# A change may build its level from other macros of the sources, and describe it by another
# design file, in its settings.
ECO_DESIGN ?= $(ECO_DESIGN_$(ECO_LEVEL))
ECO_SYNTH_DEFINES ?= $(ECO_DEFINES_$(ECO_LEVEL))

ifeq ($(filter $(ECO_LEVEL),tile top),)
$(error $(ECO_DIR)/settings.mk: ECO_LEVEL is '$(ECO_LEVEL)', expected tile or top)
endif
ifeq ($(filter $(ECO_KIND),metal-only cells),)
$(error $(ECO_DIR)/settings.mk: ECO_KIND is '$(ECO_KIND)', expected metal-only or cells)
endif

eco_env = $(ECO_ENV_$(ECO_LEVEL)) OUT=$(ECO_OUT) REPORTS=$(ECO_OUT)/reports

ECO_STAMP_FILES := $(foreach step,source layout gds,$(ECO_OUT)/stamps/$(step).sha)
$(ECO_STAMP_FILES): private STAMPS := $(ECO_OUT)/stamps
$(ECO_STAMP_FILES) $(ECO_OUT)/synth.v $(ECO_OUT)/final.odb eco-signoff: private THREADS := 4

# sources with the change applied
# The list of RTL files that the patch changed decides whether synthesis runs again.
$(ECO_OUT)/stamps/source.sha: FORCE
	$(call stamp,source,$(wildcard $(ECO_PATCH)) $(ECO_DIR)/settings.mk $(sort $(shell find rtl tb tests -type f)) \
	  $(ECO_DESIGN) scripts/eco_design.py)
$(ECO_OUT)/changed_rtl.txt: $(ECO_OUT)/stamps/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_OUT)/logs $(ECO_OUT)/reports
	cp -r rtl tb tests $(ECO_SRC)/
	if [ -s "$(wildcard $(ECO_PATCH))" ]; then patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH); fi
	python3 scripts/eco_design.py $(ECO_DESIGN) $(ECO_SRC) > $(ECO_OUT)/design.json
	{ diff -rq rtl $(ECO_SRC)/rtl || [ $$? -eq 1 ]; } > $@

# synthesis of the changed RTL, or the level's own netlist when neither the RTL nor its macros
# changed
$(ECO_OUT)/synth.v: $(ECO_OUT)/changed_rtl.txt $(ECO_BASE_NETLIST)
	if [ -s $(ECO_OUT)/changed_rtl.txt ] || [ '$(strip $(ECO_SYNTH_DEFINES))' != '$(strip $(ECO_DEFINES_$(ECO_LEVEL)))' ]; then \
	  rm -rf $(ECO_OUT)/synth_stages; \
	  $(eco_env) NETLIST=$@ STAGES=$(ECO_OUT)/synth_stages SYNTH_DEFINES='$(ECO_SYNTH_DEFINES)' \
	    RTL_FILES='$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ECO_RTL_$(ECO_LEVEL)))' \
	    $(call synthesize,$(ECO_OUT)/logs/synth.log); \
	else \
	  cp $(ECO_BASE_NETLIST) $@; \
	fi

# layout: the change on a copy of the routed database, then the level's metal fill and final stages
$(ECO_OUT)/stamps/layout.sha: $(ECO_START) FORCE
	$(call stamp,layout,$(ECO_START) $(ECO_DIR)/settings.mk $(wildcard $(ECO_DIR)/edits.tcl) \
	  flow/eco/eco.tcl flow/eco/edits.tcl $(ECO_METAL_FILL_$(ECO_LEVEL)) $(ECO_METAL_FILL_FILES_$(ECO_LEVEL)) \
	  $(ECO_FINAL_$(ECO_LEVEL)) flow/extraction.tcl $(ECO_COMMON_$(ECO_LEVEL)))
$(ECO_OUT)/final.odb: $(ECO_OUT)/stamps/layout.sha
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	cp $(ECO_START) $(ECO_OUT)/start.odb
	$(eco_env) ECO_LEVEL=$(ECO_LEVEL) ECO_KIND=$(ECO_KIND) ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  $(call layout_stage,flow/eco/eco.tcl,$(ECO_OUT)/logs/eco.log)
	$(eco_env) $(call layout_stage,$(ECO_METAL_FILL_$(ECO_LEVEL)),$(ECO_OUT)/logs/metal_fill.log)
	$(eco_env) $(call layout_stage,$(ECO_FINAL_$(ECO_LEVEL)),$(ECO_OUT)/logs/final.log)

# GDS, merged as the level's own
$(ECO_OUT)/stamps/gds.sha: $(ECO_OUT)/final.odb FORCE
	$(call stamp,gds,$(ECO_OUT)/final.def $(ECO_GDS_SCRIPT_$(ECO_LEVEL)) $(ECO_GDS_LEFS_$(ECO_LEVEL)) \
	  $(ECO_GDS_CELLS_$(ECO_LEVEL)) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map)
$(ECO_OUT)/final.gds: $(ECO_OUT)/stamps/gds.sha
	klayout -b -zz -r $(ECO_GDS_SCRIPT_$(ECO_LEVEL)) -rd source=$(ECO_OUT)/final.def -rd gds=$@ \
	  -rd top=$(ECO_TOP_$(ECO_LEVEL)) -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(ECO_GDS_LEFS_$(ECO_LEVEL))" -rd cells="$(ECO_GDS_CELLS_$(ECO_LEVEL))" \
	  > $(ECO_OUT)/logs/gds.log 2>&1 || { grep -v 'No mapping' $(ECO_OUT)/logs/gds.log | tail -30; exit 1; }

# timing of the paths through the change's nets, at the top
$(ECO_OUT)/reports/eco_paths.txt: $(ECO_OUT)/final.odb flow/eco/paths.tcl
	$(eco_env) $(call layout_stage,flow/eco/paths.tcl,$(ECO_OUT)/logs/paths.log)

# every net whose wiring differs from the start, with those that the router moved on its own
$(ECO_OUT)/reports/eco_nets.txt: $(ECO_OUT)/final.odb scripts/eco_nets.py
	python3 scripts/eco_nets.py $(ECO_START:.odb=.def) $(ECO_OUT)/final.def \
	  --summary $(ECO_OUT)/reports/eco_summary.txt > $@

eco: $(ECO_OUT)/synth.v $(ECO_OUT)/final.gds $(ECO_OUT)/reports/eco_nets.txt \
  $(if $(filter top,$(ECO_LEVEL)),$(ECO_OUT)/reports/eco_paths.txt)

# A metal-only change without edits must give back its start byte for byte. The sign-off
# command refuses to run [frozen] on a DEF that equals its start, so this comparison stands
# in for it there.
ECO_START_DEF ?= $(ECO_START:.odb=.def)
.PHONY: eco-unchanged
eco-unchanged: $(ECO_OUT)/final.odb
	cmp $(ECO_START_DEF) $(ECO_OUT)/final.def
	@echo "$(ECO_OUT)/final.def equals $(ECO_START_DEF)"
ifeq ($(ECO_KIND)$(wildcard $(ECO_DIR)/edits.tcl),metal-only)
eco: eco-unchanged
endif

# A trial of a change is judged without the release bars. The released change is signed off by
# make signoff-top, with the macro's own flags.
eco-signoff: eco
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_OUT)/signoff

# the change's nets over its level
.PHONY: eco-picture
eco-picture: eco
	python3 flow/eco/picture.py --def $(ECO_OUT)/final.def --summary $(ECO_OUT)/reports/eco_summary.txt \
	  --floorplan $(TOP_REPORTS)/floorplan.txt --edits $(ECO_DIR)/edits.tcl --width 1200 -o $(ECO_OUT)/picture.png
else
eco eco-signoff eco-picture:
	$(error name the change: make $@ ECO=NAME, one of: $(ECOS))
endif

# Every change is signed off on its level's release layout, beside the macro's own sign-off.
signoff-ecos: signoff-tile top-routed
	for eco in $(ECOS); do $(MAKE) eco-signoff ECO=$$eco; done
