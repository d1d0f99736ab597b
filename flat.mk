# Checks of the whole macro: flat timing with the tiles expanded, and the top's floorplan and scan targets

FLAT_OUT := build/flat

.PHONY: top-check-floorplan tile-check-floorplan-routed flat-timing

# floorplan and scan targets of the top
# TOP_CHECK_DEF may name final.def instead of the placed one. The routed DEF gives the signal wires.
# TOP_CHECK_SPARE_CHANGES names the edits of a change whose spares are in use.
TOP_CHECK_DEF ?= build/tof3_top/place.def
TOP_CHECK_ROUTED ?= $(RELEASE_TOP)/final.def
TOP_CHECK_SPARE_CHANGES ?=
TOP_CHECK_TILE_LEF ?= build/tof3_tile/handoff/tof3_tile.lef
TOP_CHECK_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_CHECK_TABLE := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(TOP_CHECK_BANK).lef $(PLATFORM_DIR)/lef/$(TOP_CHECK_TABLE).lef $(TOP_CHECK_TILE_LEF)
TOP_CHECK_SETTINGS := flow/top/floorplan.tcl flow/top/scan.tcl flow/top/place.tcl flow/top/spares.tcl
TOP_PIN_SIDES := cl_*=west vx_*=west res_*=east reg_*=north cfg_clk=north cfg_rst_n=north \
  clk=south rst_n=south scan_*=south test_mode=south
TOP_CHECK_RULES := --chains 5 --scan-through tof3_tile --never-last '*stage1*' \
  $(foreach rule,$(TOP_PIN_SIDES),--pin-side '$(rule)') \
  --orientation $(TOP_CHECK_BANK)=R0 --pins-facing $(TOP_CHECK_BANK)=south \
  --orientation $(TOP_CHECK_TABLE)=MX --pins-facing $(TOP_CHECK_TABLE)=north \
  --tiles tof3_tile --max-channel 40 --aspect 1.3

# The top's spares lie in its logic regions. The plain channel between the south tiles and the
# register port's corner hold only repeaters and port buffers, up to about 960 um from the nearest
# group below the three-lane tiles' 858 um, so the bound is 1,000 um, Manhattan.
TOP_SPARE_REACH := 1000

top-check-floorplan:
	mkdir -p $(FLAT_OUT)
	python3 scripts/check_floorplan.py --placed $(TOP_CHECK_DEF) \
	  $(if $(TOP_CHECK_ROUTED),--routed $(TOP_CHECK_ROUTED) --spares $(TOP_CHECK_ROUTED) --spare-reach $(TOP_SPARE_REACH)) \
	  $(foreach edits,$(TOP_CHECK_SPARE_CHANGES),--spare-changes $(edits)) \
	  $(foreach lef,$(TOP_CHECK_LEFS),--lef $(lef)) $(foreach file,$(TOP_CHECK_SETTINGS),--settings $(file)) \
	  --limits signoff/tof3_top.limits.toml $(TOP_CHECK_RULES) --pins $(TOP_PIN_ASSIGNMENT) | tee $(FLAT_OUT)/floorplan_check.txt

# the tile's targets again, with the routed tile's signal wires
TILE_CHECK_ROUTED ?= build/tof3_tile/final.def

tile-check-floorplan-routed:
	mkdir -p $(FLAT_OUT)
	python3 scripts/check_floorplan.py --placed $(OUT)/place.def --start $(OUT)/scan.def --routed $(TILE_CHECK_ROUTED) \
	  --spares $(TILE_CHECK_ROUTED) --spare-reach $(SPARE_REACH) --pins $(PIN_ASSIGNMENT) \
	  $(foreach lef,$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --settings $(FLOW_CONFIG) --limits signoff/$(DESIGN).limits.toml | tee $(FLAT_OUT)/tile_floorplan_check.txt

# flat timing, one session for each corner
# The top is read from its sign-off run and every tile from the tile's, each with the netlist and
# parasitics that the sign-off exported. FLAT_NETLIST and FLAT_SPEF, and FLAT_BLOCK_NETLIST and
# FLAT_BLOCK_SPEF for the tile, may name the flow's own outputs or the hand-off views while a sign-off
# run is missing. FLAT_LEVEL=tile times the tile alone against its own constraints, which must give
# the tile's sign-off slack.
FLAT_CORNERS := slow fast
# The speed grade: setup met at 7.560 ns, 0.756 ns of slack at the operating period, at the slow corner.
FLAT_SETUP_LEAST_slow ?= 0.756
FLAT_SETUP_LEAST_fast ?= 0
FLAT_LEVEL ?= top
FLAT_TILE_RUN ?= build/signoff_tile_full
FLAT_NETLIST ?=
FLAT_SPEF ?=
FLAT_BLOCK_NETLIST ?=
FLAT_BLOCK_SPEF ?=
ifeq ($(FLAT_LEVEL),tile)
FLAT_TIMING_OUT ?= $(FLAT_OUT)/tile
flat_design = FLAT_DESIGN=tof3_tile FLAT_BLOCKS= FLAT_RUN=$(FLAT_TILE_RUN) FLAT_SDC=constraints/tof3_tile.func.sdc
else
FLAT_TIMING_OUT ?= $(FLAT_OUT)
FLAT_TOP_RUN ?= $(SIGNOFF_TOP_RUN)
FLAT_SDC ?= constraints/tof3_top.func.sdc
flat_design = FLAT_DESIGN=tof3_top FLAT_RUN=$(FLAT_TOP_RUN) FLAT_BLOCK_RUN=$(FLAT_TILE_RUN) FLAT_SDC=$(FLAT_SDC)
endif

flat-timing:
	mkdir -p $(FLAT_TIMING_OUT)/logs
	rm -f $(FLAT_TIMING_OUT)/summary.txt $(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING_OUT)/$(corner)/summary.txt)
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  setup_least=$(FLAT_SETUP_LEAST_slow); [ $$corner = slow ] || setup_least=$(FLAT_SETUP_LEAST_fast); \
	  ( FLAT_CORNER=$$corner FLAT_SETUP_LEAST=$$setup_least FLAT_OUT=$(FLAT_TIMING_OUT) $(flat_design) FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF=$(FLAT_SPEF) \
	    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_stage,scripts/flat_timing.tcl,$(FLAT_TIMING_OUT)/logs/$$corner.log) ) \
	    || failed=1; \
	  cat $(FLAT_TIMING_OUT)/$$corner/summary.txt >> $(FLAT_TIMING_OUT)/summary.txt \
	    || echo "$$corner FAIL no summary" >> $(FLAT_TIMING_OUT)/summary.txt; \
	done; \
	cat $(FLAT_TIMING_OUT)/summary.txt; \
	exit $$failed
