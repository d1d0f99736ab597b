# Amboseli-TOF build: synthesis and layout of the evaluator tile

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= tof3_tile
OUT ?= build/$(DESIGN)
STAMPS := $(OUT)/stamps
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs

# design
design_key = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("designs/$(DESIGN).json"))$(1)))')
TOP ?= $(DESIGN)
RTL_FILES ?= $(call design_key,["files"])
FLOW_SDC := constraints/$(DESIGN).flow.sdc
MODE_SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
SYNTH_SDC := constraints/$(DESIGN).synth.sdc
SDC_FILES := $(FLOW_SDC) $(SYNTH_SDC) $(MODE_SDC) constraints/$(DESIGN).common.sdc
export TOP RTL_FILES OUT MODE_SDC
export FLOW_CONFIG := flow/$(DESIGN).tcl

# kit
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# The cells come from the flow platform's copy of the kit, which sign-off reads too.
# Its technology LEF names other via rules than the kit's own, and its Liberty is an
# earlier revision, so a layout made from the kit's own files times differently there.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_slow := $(STDCELL_LIB)
LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS ?=
export MACRO_LEFS ?=
export BLACKBOXES ?=
KIT_FILES := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_LIB) $(MACRO_LIBS) $(MACRO_LEFS) $(PLATFORM_DIR)/setRC.tcl

# The RTL has no scan chain, so the equivalence check removes the scan output and
# holds the scan enable low.
SCAN_REMOVED_PORTS := scan_out
SCAN_CONSTANTS := scan_en=0

# Cells that synthesis must not choose: scan flops come from the scan stage, clock
# gates only by instantiation, and no latch, three-state or delay cell is wanted.
export DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_antennanp
export SDC := $(SYNTH_SDC)
export REPORTS
export NETLIST := $(OUT)/synth.v
export STAGES := $(OUT)/synth_stages

# The released top is the flow's routed top. Its sign-off, hand-off views and own checks read it.
RELEASE_TOP := build/tof3_top
RELEASE_SIGNOFF := signoff/tof3_top.toml

include tools/tools.mk
include checks.mk
include em.mk
include unit.mk
include lane_tear.mk
include flat.mk
include fill.mk
include fill_clocks.mk
include fill_ir.mk
include sram_gates.mk
include signoff.mk
include ci.mk
include formal.mk

STAGE_COMMON := flow/load.tcl $(FLOW_CONFIG) $(SDC_FILES) $(KIT_FILES) tools/tools.mk

.PHONY: all synth floorplan scan pdn place spares views check check-floorplan equivalence ci-flow picture clean FORCE
all: views

# Each stage reruns only when the content of its inputs changes. A stamp holds the
# hash of the inputs and is rewritten only when that hash differs, so make's date
# comparison against the stamp follows content and not file dates.
# STAMP_EXTRA adds settings that are not files, such as the macros of a synthesis.
# $(call stamp,NAME,FILES)
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(TOOL_VERSIONS) $(THREADS) $(DONT_USE)$(if $(STAMP_EXTRA), $(STAMP_EXTRA))'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

$(OUT) $(REPORTS) $(LOGS):
	mkdir -p $@

# synthesis
synth: $(NETLIST)
$(STAMPS)/synth.sha: FORCE
	$(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(KIT_FILES) tools/synth.tcl tools/tools.mk)
$(NETLIST): $(STAMPS)/synth.sha | $(REPORTS) $(LOGS)
	rm -rf $(STAGES)
	$(call synthesize,$(LOGS)/synth.log)

# floorplan
floorplan: $(OUT)/floorplan.odb
# The pins come from the committed assignment.
# PINS_BY_RULE=1 places them by the settings' edge rule instead, to write a new assignment.
PIN_ASSIGNMENT := flow/$(DESIGN).pins
export PINS_BY_RULE ?= 0
$(STAMPS)/floorplan.sha: private STAMP_EXTRA := pins_by_rule=$(PINS_BY_RULE)
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) flow/floorplan.tcl flow/outline.tcl flow/pin_assignment.tcl \
	  $(if $(filter 1,$(PINS_BY_RULE)),,$(PIN_ASSIGNMENT)) $(STAGE_COMMON))
$(OUT)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,$(LOGS)/floorplan.log)

# scan
scan: $(OUT)/scan.odb
$(STAMPS)/scan.sha: $(OUT)/floorplan.odb FORCE
	$(call stamp,scan,$(OUT)/floorplan.odb flow/scan.tcl $(STAGE_COMMON))
$(OUT)/scan.odb: $(STAMPS)/scan.sha
	$(call layout_stage,flow/scan.tcl,$(LOGS)/scan.log)

# power grid
pdn: $(OUT)/pdn.odb
$(STAMPS)/pdn.sha: $(OUT)/scan.odb FORCE
	$(call stamp,pdn,$(OUT)/scan.odb flow/pdn.tcl $(STAGE_COMMON))
$(OUT)/pdn.odb: $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(LOGS)/pdn.log)

# placement
place: $(OUT)/place.odb
$(STAMPS)/place.sha: $(OUT)/pdn.odb FORCE
	$(call stamp,place,$(OUT)/pdn.odb flow/place.tcl $(STAGE_COMMON))
$(OUT)/place.odb: $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,$(LOGS)/place.log)

# spare cells
spares: $(OUT)/spares.odb
$(STAMPS)/spares.sha: $(OUT)/place.odb FORCE
	$(call stamp,spares,$(OUT)/place.odb flow/spares.tcl flow/spare_cells.tcl $(STAGE_COMMON))
$(OUT)/spares.odb: $(STAMPS)/spares.sha
	$(call layout_stage,flow/spares.tcl,$(LOGS)/spares.log)

# hand-off views of the placed tile, one session per corner
VIEW_CORNERS := slow typ fast
VIEWS := $(OUT)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(TOP)_$(corner).lib)
views: $(VIEWS)
$(STAMPS)/views.sha: $(OUT)/place.odb FORCE
	$(call stamp,views,$(OUT)/place.odb flow/views.tcl $(LIB_typ) $(LIB_fast) $(STAGE_COMMON))
$(OUT)/views/$(TOP).lef: $(STAMPS)/views.sha
	mkdir -p $(@D)
	VIEW=lef $(call layout_stage,flow/views.tcl,$(LOGS)/views_lef.log)
$(OUT)/views/$(TOP)_%.lib: $(STAMPS)/views.sha
	mkdir -p $(@D)
	VIEW=$* VIEW_LIB=$(LIB_$*) $(call layout_stage,flow/views.tcl,$(LOGS)/views_$*.log)

# stages after placement, timed at the slow and fast corners
export ROUTE_CONFIG := flow/$(DESIGN)_route.tcl
export FAST_LIB := $(LIB_fast)
export MACRO_LIBS_FAST ?=
ROUTE_COMMON := flow/load_corners.tcl $(FLOW_CONFIG) $(ROUTE_CONFIG) $(LAYOUT_HOOKS) $(SDC_FILES) \
  $(KIT_FILES) $(FAST_LIB) $(MACRO_LIBS_FAST) tools/tools.mk

# $(call route_stage,NAME,INPUT,SCRIPT,OUTPUT,MORE_FILES)
define route_stage
$(STAMPS)/$(1).sha: $(OUT)/$(2).odb FORCE
	$$(call stamp,$(1),$(OUT)/$(2).odb $(3) $(5) $$(ROUTE_COMMON))
$(OUT)/$(4).odb: $(STAMPS)/$(1).sha
	$$(call layout_stage,$(3),$(LOGS)/$(1).log)
endef

.PHONY: cts groute antenna droute fill metal-fill final gds handoff routed
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
antenna: $(OUT)/antenna.odb
droute: $(OUT)/route.odb
fill: $(OUT)/fill.odb
metal-fill: $(OUT)/metal_fill.odb
final: $(OUT)/final.odb
$(eval $(call route_stage,cts,spares,flow/cts.tcl,cts))
$(eval $(call route_stage,groute,cts,flow/groute.tcl,groute))
$(eval $(call route_stage,antenna,groute,flow/antenna.tcl,antenna))
$(eval $(call route_stage,droute,antenna,flow/droute.tcl,route))
$(eval $(call route_stage,fill,route,flow/fill.tcl,fill))
# metal fill (runs/fill_plan_2_5.rst): Metal1 to Metal5 on the merged layout, TopMetal in bands
METAL_FILL_FILES := flow/extraction.tcl flow/metal_fill_lib.tcl flow/fill_shapes.py flow/fill_rules_tile.json \
  flow/tile_fill_lanes.tcl $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map
$(eval $(call route_stage,metal_fill,fill,flow/metal_fill.tcl,metal_fill,$(METAL_FILL_FILES)))
$(eval $(call route_stage,final,metal_fill,flow/final.tcl,final,flow/extraction.tcl))

# The flow's own setup estimate of chosen endpoints at each stage, beside sign-off's (runs/speed_plan_2_4.rst).
# SLACK_ENDPOINTS is a file of endpoint pins, one a line; the table goes to $(REPORTS)/stage_slack.tsv.
SLACK_ENDPOINTS ?=
SLACK_STAGES := place cts groute final
.PHONY: stage-slack
stage-slack:
	test -s "$(SLACK_ENDPOINTS)"
	for stage in $(SLACK_STAGES); do \
	  STAGE=$$stage ENDPOINTS=$(SLACK_ENDPOINTS) SLACK_OUT=$(REPORTS)/stage_slack_$$stage.tsv \
	    $(call layout_stage,flow/stage_slack.tcl,$(LOGS)/stage_slack_$$stage.log); \
	done
	python3 scripts/stage_slack.py $(foreach stage,$(SLACK_STAGES),$(stage)=$(REPORTS)/stage_slack_$(stage).tsv) > $(REPORTS)/stage_slack.tsv
	cat $(REPORTS)/stage_slack.tsv

# GDS: the routed DEF merged with the kit's cell layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS ?=
gds: $(OUT)/final.gds
$(STAMPS)/gds.sha: $(OUT)/final.odb FORCE
	$(call stamp,gds,$(OUT)/final.def flow/gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map)
$(OUT)/final.gds: $(STAMPS)/gds.sha
	klayout -b -zz -r flow/gds.py -rd source=$(OUT)/final.def -rd gds=$@ -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(MACRO_GDS)" > $(LOGS)/gds.log 2>&1 \
	  || { tail -30 $(LOGS)/gds.log; exit 1; }

# hand-off views of the routed tile, one session per corner
# Sign-off times the slow corner with 12% more wire capacitance than the extraction gives and the
# fast corner with 12% less, so each timing model reads the parasitics at its corner's scale.
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1.0
CAP_SCALE_fast := 0.88
HANDOFF := $(OUT)/handoff
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
  $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).spef
handoff: $(HANDOFF_VIEWS)
routed: handoff
$(STAMPS)/handoff.sha: private STAMP_EXTRA := $(foreach corner,$(VIEW_CORNERS),$(CAP_SCALE_$(corner)))
$(STAMPS)/handoff.sha: $(OUT)/final.odb FORCE
	$(call stamp,handoff,$(OUT)/final.odb $(OUT)/final.spef flow/handoff.tcl $(LIB_typ) $(LIB_fast) $(ROUTE_COMMON))
$(HANDOFF)/$(TOP).lef: $(STAMPS)/handoff.sha
	mkdir -p $(@D)
	VIEW=lef $(call layout_stage,flow/handoff.tcl,$(LOGS)/handoff_lef.log)
$(HANDOFF)/$(TOP)_%.lib: $(STAMPS)/handoff.sha
	mkdir -p $(@D)
	VIEW=$* VIEW_LIB=$(LIB_$*) VIEW_MACRO_LIBS='$(MACRO_LIBS_$*)' VIEW_CAP_SCALE=$(CAP_SCALE_$*) \
	  $(call layout_stage,flow/handoff.tcl,$(LOGS)/handoff_$*.log)
$(HANDOFF)/$(TOP).v: $(STAMPS)/handoff.sha
	mkdir -p $(@D)
	VIEW=netlist $(call layout_stage,flow/handoff.tcl,$(LOGS)/handoff_netlist.log)
$(HANDOFF)/$(TOP).spef: $(STAMPS)/handoff.sha
	mkdir -p $(@D)
	cp $(OUT)/final.spef $@
$(HANDOFF)/$(TOP).gds: $(OUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

# checks of the placed design: constraints in every mode, then placement, supplies and scan
CHECK_MODES := flow func shift
check: $(foreach mode,$(CHECK_MODES),$(REPORTS)/check_$(mode).txt)
$(STAMPS)/check.sha: $(OUT)/place.odb FORCE
	$(call stamp,check,$(OUT)/place.odb flow/check.tcl $(STAGE_COMMON))
$(REPORTS)/check_%.txt: $(STAMPS)/check.sha
	CHECK_SDC=constraints/$(DESIGN).$*.sdc $(call layout_stage,flow/check.tcl,$(LOGS)/check_$*.log)

# floorplan and scan targets, from the placed DEF and the flow's settings
check-floorplan: $(REPORTS)/floorplan_check.txt
# Every logic cell must have a spare of each kind within SPARE_REACH um, Manhattan. The 5 x 5 grid
# of groups leaves at most about 160 um from a cell to the centre of its grid square.
SPARE_REACH := 200
$(STAMPS)/floorplan_check.sha: $(OUT)/spares.odb FORCE
	$(call stamp,floorplan_check,$(OUT)/place.odb $(OUT)/spares.odb scripts/check_floorplan.py scripts/pin_assignment.py \
	  scripts/pin_order.py $(PIN_ASSIGNMENT) $(FLOW_CONFIG) signoff/$(DESIGN).limits.toml)
$(REPORTS)/floorplan_check.txt: $(STAMPS)/floorplan_check.sha
	python3 scripts/check_floorplan.py --placed $(OUT)/place.def --start $(OUT)/scan.def \
	  --spares $(OUT)/spares.def --spare-reach $(SPARE_REACH) --pins $(PIN_ASSIGNMENT) \
	  $(foreach lef,$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --settings $(FLOW_CONFIG) --limits signoff/$(DESIGN).limits.toml | tee $@.new
	mv $@.new $@

# equivalence of the placed netlist with the RTL
equivalence: $(REPORTS)/equivalence.txt
$(OUT)/reference.v: $(STAMPS)/synth.sha
	$(call reference,$@,$(SCAN_REMOVED_PORTS))
$(STAMPS)/equivalence.sha: $(OUT)/reference.v $(OUT)/place.odb FORCE
	$(call stamp,equivalence,$(OUT)/reference.v $(OUT)/place.v tools/equivalence.sh)
$(REPORTS)/equivalence.txt: $(STAMPS)/equivalence.sha
	$(call equivalence,$(OUT)/equivalence,$(OUT)/reference.v,$(OUT)/place.v,clk,$(SCAN_REMOVED_PORTS),$(SCAN_CONSTANTS),$(LOGS)/equivalence.log)
	tail -5 $(LOGS)/equivalence.log > $@

# continuous integration: synthesis through placement, its checks and the proof
ci-flow: check check-floorplan equivalence

# picture of the placed tile
picture: $(OUT)/$(TOP).png
$(STAMPS)/picture.sha: $(OUT)/place.odb FORCE
	$(call stamp,picture,$(OUT)/place.odb flow/picture.tcl)
$(OUT)/$(TOP).png: $(STAMPS)/picture.sha
	PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# picture of the routed tile, with a copy for the documents
.PHONY: routed-picture
routed-picture: $(OUT)/$(TOP)_routed.png
$(STAMPS)/routed_picture.sha: $(OUT)/final.odb FORCE
	$(call stamp,routed_picture,$(OUT)/final.def flow/picture.tcl)
$(OUT)/$(TOP)_routed.png: $(STAMPS)/routed_picture.sha
	mkdir -p doc/images
	PICTURE_STAGE=final DOC_IMAGE=doc/images/$(TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

clean:
	rm -rf $(OUT)

FORCE:
-include flow/top.mk
-include handoff.mk
-include eco.mk
