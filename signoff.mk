# Release build: every level from the RTL to GDS, the sign-off command on each level,
# then the project's own checks on the signed-off layouts.

SIGNOFF_TILE_RUN := build/signoff_tile_full
SIGNOFF_TOP_RUN := build/signoff_top_full

# The top's current reaches into the SRAMs' and the tile's supply pins, which are
# held to those pins' own widths.
TOP_EM_CELLS = $(EM_CELLS) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) build/tof3_tile/handoff/tof3_tile.lef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, and SIGNOFF_FLAGS=--release
# judges both levels by the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-cells signoff-latency signoff-selftest release-top \
  signoff-sram-gates signoff-gate-faults

# The macro's sign-off, the stricter antenna deck and the own checks read only finished
# layouts, so make -j3 signoff runs them side by side.
signoff: signoff-tile signoff-top signoff-checks signoff-ecos top-antenna-strict signoff-cells signoff-latency \
  signoff-selftest routed-picture top-picture formal-gates formal-gates-consumer formal-gates-consumer-fault \
  signoff-gate-faults

# Power and IR drop of the signed-off top at a self-test's activity, every SRAM accessed each
# cycle, then the current-density check on that run's currents. A run with --only ends PARTIAL,
# so each of its two checks must say pass in the report. Pieces over their limit pass only when
# each is on tests/em_accepted_selftest.txt with its reason, as a target missed.
SIGNOFF_SELFTEST_RUN := build/signoff_top_selftest
signoff-selftest: signoff-top
	signoff run signoff/tof3_top.selftest.toml --only power,ir --out $(SIGNOFF_SELFTEST_RUN)
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  bad = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]; \
	  print("self-test activity: power and ir", "fail: " + " ".join(bad) if bad else "pass"); sys.exit(1 if bad else 0)' \
	  $(SIGNOFF_SELFTEST_RUN)/report.json
	$(MAKE) em-check EM_RUN=$(SIGNOFF_SELFTEST_RUN) EM_DEF=$(RELEASE_TOP)/final.def EM_CELLS="$(TOP_EM_CELLS)" \
	  || python3 scripts/em_accept.py build/em_check/$(notdir $(SIGNOFF_SELFTEST_RUN)).txt tests/em_accepted_selftest.txt

# the tile first: the top's levels check needs the tile's passing run
signoff-tile: handoff gds
	signoff run signoff/tof3_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_TILE_RUN)

release-top: top-routed

signoff-top: signoff-tile release-top top-handoff
	signoff run $(RELEASE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_RUN)

top-antenna-strict: release-top

# latency of every crossing of the sustained run, from the macro's sign-off bench
signoff-latency: signoff-top
	python3 scripts/latency_list.py $(SIGNOFF_TOP_RUN)/bench/run.test=workload.log

# placed cells of each level by kind, the top's held to release 1.2's ratio of placed to synthesized
# cells (16,450 to 10,884 by this count, 1.5114), the top's empty column to release 2.0's share
# (5.98%), and the top to release 2.1's 20,994 placed
# cells plus the same ratio times the cells that release 2.2's self-test adds to its 13,925
# synthesized cells (controller, selects, compares and register fields)
CELLS_OUT := build/cells
TOP_CELL_RATIO := 1.512
# release 2.4's bounds: 5% above release 2.3's placed cells (tile 26,092, top 22,193)
TILE_CELL_MAX := 27397
TOP_BASE_PLACED := 20994
TOP_BASE_SYNTHESIZED := 13925
TOP_EMPTY_MAX := 0.0597
TOP_CELL_MAX := 23303
signoff-cells: gds release-top
	mkdir -p $(CELLS_OUT)
	python3 scripts/cell_kinds.py build/tof3_tile/final.def --synthesized build/tof3_tile/synth.v \
	  --max $(TILE_CELL_MAX) > $(CELLS_OUT)/tof3_tile.txt; status=$$?; cat $(CELLS_OUT)/tof3_tile.txt; exit $$status
	python3 scripts/cell_kinds.py $(RELEASE_TOP)/final.def --synthesized $(RELEASE_TOP)/synth.v --max-ratio $(TOP_CELL_RATIO) \
	  --max-added $(TOP_BASE_PLACED) $(TOP_BASE_SYNTHESIZED) $(TOP_CELL_RATIO) --max $(TOP_CELL_MAX) > $(CELLS_OUT)/tof3_top.txt; status=$$?; cat $(CELLS_OUT)/tof3_top.txt; exit $$status
	python3 scripts/area_regions.py $(RELEASE_TOP)/reports/floorplan.txt $(RELEASE_TOP)/final.def \
	  --lef $(STDCELL_LEF) --max-empty $(TOP_EMPTY_MAX) > $(CELLS_OUT)/tof3_top_area.txt; status=$$?; \
	  cat $(CELLS_OUT)/tof3_top_area.txt; exit $$status

# The self-test's cells by module: the controller and one SRAM's select, each synthesized alone
# with the top's settings and a clock-only constraint. The top is synthesized flat, so its own
# count has no modules; this is the figure that the cell bound's added cells are read against.
BIST_CELLS_OUT := build/bist_cells
BIST_CELL_MODULES := mbist sram_select
.PHONY: bist-cells
bist-cells:
	$(foreach module,$(BIST_CELL_MODULES),mkdir -p $(BIST_CELLS_OUT)/$(module) && \
	  TOP=$(module) RTL_FILES='rtl/tof_pkg.sv rtl/$(module).sv' SDC=constraints/bist_cells.sdc MACRO_LIBS= MACRO_LEFS= \
	  BLACKBOXES= SYNTH_DEFINES= REPORTS=$(BIST_CELLS_OUT)/$(module) NETLIST=$(BIST_CELLS_OUT)/$(module)/synth.v \
	  STAGES=$(BIST_CELLS_OUT)/$(module)/stages $(call synthesize,$(BIST_CELLS_OUT)/$(module)/synth.log) && ) true
	for module in $(BIST_CELL_MODULES); do awk -v module=$$module '$$3 == "cells" { printf "%s: %d cells, %.1f um2\n", \
	  module, $$1, $$2; found = 1; exit } END { if (!found) { print module ": no cell total in the report"; exit 1 } }' \
	  $(BIST_CELLS_OUT)/$$module/synth_cells.txt; done | tee $(BIST_CELLS_OUT)/cells.txt

# The SRAM capture gates' faults on the final netlists, which the top's capture check reads,
# after the row batch's copy-back that their traces rely on
signoff-sram-gates: release-top gds
	$(MAKE) sram-rows-copy
	$(MAKE) sram-gates

# fault runs of the row batch's copy-back, the SRAM gates' checker and the directed capture
# pattern, beside the sign-off runs
signoff-gate-faults: release-top gds
	$(MAKE) sram-rows-copy-fault
	$(MAKE) sram-gates-fault
	$(MAKE) capture-check-directed-fault SCAN_LEVEL=top SCAN_NETLIST=$(RELEASE_TOP)/final.v SCAN_TILE_NETLIST=build/tof3_tile/final.v

# scan chains, capture through the clock-gate enables, known control outputs, directed unit
# tests, the self-test's cells, current density, flat timing and the fill's effects. The top's
# capture check reads the SRAM gates' runs and the consumer proofs that its list names.
signoff-checks: signoff-top signoff-sram-gates formal-gates-consumer
	$(MAKE) scan-shift SCAN_NETLIST=build/tof3_tile/final.v
	$(MAKE) scan-shift SCAN_LEVEL=top SCAN_NETLIST=$(RELEASE_TOP)/final.v SCAN_TILE_NETLIST=build/tof3_tile/final.v
	$(MAKE) capture-check SCAN_NETLIST=build/tof3_tile/final.v
	$(MAKE) capture-check SCAN_LEVEL=top SCAN_NETLIST=$(RELEASE_TOP)/final.v SCAN_TILE_NETLIST=build/tof3_tile/final.v
	$(MAKE) reset-x
	$(MAKE) unit
	$(MAKE) unit-gates-fault
	$(MAKE) unit-reg-reset-read-fault unit-reg-reset-read-ack-fault unit-reg-reset-tear-fault unit-lane-reset-tear-fault
	$(MAKE) lane-reset-spread-fault
	$(MAKE) bist-cells
	$(MAKE) em-check EM_RUN=$(SIGNOFF_TILE_RUN)
	$(MAKE) em-check EM_RUN=$(SIGNOFF_TOP_RUN) EM_DEF=$(RELEASE_TOP)/final.def EM_CELLS="$(TOP_EM_CELLS)"
	$(MAKE) flat-timing
	$(MAKE) fill-timing
	$(MAKE) fill-clocks
	$(MAKE) fill-clocks-fault
	$(MAKE) fill-ir
	$(MAKE) fill-ir-fault
	$(MAKE) check-floorplan tile-check-floorplan-routed
	$(MAKE) top-check-floorplan
