# Release build: every level from the RTL to GDS, the sign-off command on each level,
# then the project's own checks on the signed-off layouts.

SIGNOFF_TILE_RUN := build/signoff_tile_full
SIGNOFF_TOP_RUN := build/signoff_top_full

# The top's current reaches into the SRAMs' and the tile's supply pins, which are
# held to those pins' own widths.
TOP_EM_CELLS = $(EM_CELLS) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) build/tof_tile/handoff/tof_tile.lef

.PHONY: signoff signoff-tile signoff-top signoff-checks

signoff: signoff-tile signoff-top signoff-checks

# the tile first: the top's levels check needs the tile's passing run
signoff-tile: handoff gds
	signoff run signoff/tof_tile.toml --out $(SIGNOFF_TILE_RUN)

signoff-top: signoff-tile top-routed
	signoff run signoff/tof_top.toml --out $(SIGNOFF_TOP_RUN)

# scan chains, known control outputs, directed unit tests, current density and
# flat timing
signoff-checks: signoff-top
	$(MAKE) scan-shift SCAN_NETLIST=build/tof_tile/final.v
	$(MAKE) scan-shift SCAN_LEVEL=top SCAN_NETLIST=build/tof_top/final.v SCAN_TILE_NETLIST=build/tof_tile/final.v
	$(MAKE) reset-x
	$(MAKE) unit
	$(MAKE) em-check EM_RUN=$(SIGNOFF_TILE_RUN)
	$(MAKE) em-check EM_RUN=$(SIGNOFF_TOP_RUN) EM_DEF=build/tof_top/final.def EM_CELLS="$(TOP_EM_CELLS)"
	$(MAKE) flat-timing
	$(MAKE) check-floorplan tile-check-floorplan-routed
	$(MAKE) top-check-floorplan
