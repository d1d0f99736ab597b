# Landing checks: the test command of the README. Every step must pass; the sign-off
# runs are partial (--only, --early) and each writes to a folder of its own.

CI_OUT := build/ci
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-function ci-unit ci-tile ci-top ci-early
ci: ci-model ci-function ci-unit ci-tile ci-top ci-early

# reference model and the project's own scripts
ci-model:
	python3 -m pytest -q tests/

# bench, coverage and mutants of each level on the RTL
ci-function:
	signoff run signoff/tof3_tile.toml --only $(CI_FUNCTION) --out $(CI_OUT)/tile_function
	signoff run $(RELEASE_SIGNOFF) --only $(CI_FUNCTION) --out $(CI_OUT)/top_function

# the register bridge's reads and the lanes' table accesses across a core reset, and their fault
# copies, and the row batch's copy-back that the SRAM capture gates' runs use, with its fault run
ci-unit:
	$(MAKE) unit-reg-reset-read unit-reg-reset-read-fault unit-reg-reset-read-ack-fault unit-reg-reset-tear unit-reg-reset-tear-fault \
	  unit-lane-reset-tear unit-lane-reset-tear-fault
	$(MAKE) sram-rows-copy sram-rows-copy-fault

# tile through global placement, its checks and the equivalence proof
ci-tile: ci-flow

# top synthesis on the tile's views, placed and routed, which the top's sign-off names
ci-top: ci-tile
	$(MAKE) views handoff
	$(MAKE) top-synth

# constraints and taps of each level before routing
ci-early: ci-tile ci-top
	signoff run signoff/tof3_tile.toml --early build/tof3_tile/place.def --out $(CI_OUT)/tile_early
	signoff run signoff/tof3_top.toml --early build/tof3_top/synth.v --out $(CI_OUT)/top_early
