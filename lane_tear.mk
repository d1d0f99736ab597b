# Lane table accesses with the core reset's clear reaching each unit and flop group at its own time

LANE_TEAR_RTL := rtl/tof_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_512x64.sv rtl/secded_encode.sv \
  rtl/secded_decode.sv rtl/sram_select.sv rtl/reg_file.sv rtl/xing_ctrl.sv rtl/lane_mem.sv
LANE_TEAR_LINES := ^(sweep|fall times|accesses|errors|LANE RESET TEAR)

# $(call lane_tear_run,NAME,RTL,OPTIONS)
# OPTIONS go first in the file list, so that a define reaches the bench.
lane_tear_run = mkdir -p $(UNIT_OUT) && ls $(2) > /dev/null && \
  printf '%s\n' $(3) $(2) $(UNIT_MODELS) tests/unit/lane_reset_tear_tb.sv > $(UNIT_OUT)/$(1).f && \
  taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) \
  $(call simulate_models,$(UNIT_OUT)/$(1).f,lane_reset_tear_tb,1,$(UNIT_OUT)/$(1).log)

.PHONY: unit-lane-reset-tear unit-lane-reset-tear-fault
unit-lane-reset-tear:
	rm -f $(UNIT_OUT)/lane_reset_tear.log
	$(call lane_tear_run,lane_reset_tear,$(LANE_TEAR_RTL))
	grep -E '$(LANE_TEAR_LINES)' $(UNIT_OUT)/lane_reset_tear.log | tee $(UNIT_OUT)/lane_reset_tear.txt
	grep -q '^LANE RESET TEAR PASS' $(UNIT_OUT)/lane_reset_tear.log

# Release 2.8's register file, crossing control and lane memory form a table write from flops
# that the core reset clears, so the same bench must find wrong words, in a read back among
# others at the slow corner's delays. It runs with every error shown, for the words it prints.
# The copies are committed, so that the check needs no history of the repository;
# make lane-tear-copies writes them again from commit b11fe82.
LANE_TEAR_RELEASE := b11fe82
LANE_TEAR_UNITS := reg_file xing_ctrl lane_mem
LANE_TEAR_COPIES := tests/unit/lane_tear_2_8
LANE_TEAR_FAULT_RTL = $(foreach file,$(LANE_TEAR_RTL),$(if $(filter $(basename $(notdir $(file))),$(LANE_TEAR_UNITS)),\
  $(LANE_TEAR_COPIES)/$(notdir $(file)),$(file)))
LANE_TEAR_FAULT_DIR = $(UNIT_FAULTS)/lane_tear

.PHONY: lane-tear-copies
lane-tear-copies:
	for unit in $(LANE_TEAR_UNITS); do \
	  { echo "// Release 2.8's $$unit (commit $(LANE_TEAR_RELEASE)), the fault copy of the lanes' tear bench; make lane-tear-copies writes it"; \
	    git show $(LANE_TEAR_RELEASE):rtl/$$unit.sv; } > $(LANE_TEAR_COPIES)/$$unit.sv.new || exit 1; \
	  mv $(LANE_TEAR_COPIES)/$$unit.sv.new $(LANE_TEAR_COPIES)/$$unit.sv; done

unit-lane-reset-tear-fault:
	mkdir -p $(LANE_TEAR_FAULT_DIR)
	rm -f $(UNIT_OUT)/lane_reset_tear_fault.log
	( $(call lane_tear_run,lane_reset_tear_fault,$(LANE_TEAR_FAULT_RTL),+define+RELEASE_2_8 +shown=2000) ) \
	  > /dev/null || true
	grep -E '$(LANE_TEAR_LINES)|holds 0x' $(UNIT_OUT)/lane_reset_tear_fault.log > $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -v 'holds 0x' $(LANE_TEAR_FAULT_DIR)/summary.txt
	grep -m 4 'holds 0x' $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -m 2 'holds 0x.*(word B)' $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -q '^LANE RESET TEAR FAIL' $(UNIT_OUT)/lane_reset_tear_fault.log
	grep -qE '^sweep read back, slow: .*, [1-9][0-9]* wrong$$' $(UNIT_OUT)/lane_reset_tear_fault.log
	grep -q 'read back, slow delays, .* holds 0x' $(UNIT_OUT)/lane_reset_tear_fault.log

# The core reset's clear at the flops that form the lanes' table accesses, on the signed-off top
# at both corners: the latest arrival less the earliest, each against its register's clock, must
# stay under the period less 1 ns (the flops' setup and hold and the clock uncertainty with room),
# so that every flag reads cleared at the edge after the first that sees any clear. The fault run
# judges the same arrivals with 7 ns kept from the period.
LANE_SPREAD_OUT := build/lane_reset_spread
LANE_SPREAD_MARGIN := 1.0
LANE_SPREAD_FAULT_MARGIN := 7.0
LANE_SPREAD_FILES := $(LANE_SPREAD_OUT)/slow.tsv $(LANE_SPREAD_OUT)/fast.tsv

.PHONY: lane-reset-spread lane-reset-spread-fault
lane-reset-spread:
	mkdir -p $(LANE_SPREAD_OUT)
	rm -f $(LANE_SPREAD_FILES)
	for corner in slow fast; do \
	  RESET_CORNER=$$corner RESET_NETLIST=$(SIGNOFF_TOP_RUN)/layout/final.v \
	  RESET_SPEF=$(SIGNOFF_TOP_RUN)/parasitics/$$corner.spef RESET_TILE_LIB=build/tof3_tile/handoff/tof3_tile_$$corner.lib \
	  RESET_SDC=constraints/tof3_top.func.sdc RESET_OUT=$(LANE_SPREAD_OUT)/$$corner.tsv \
	  $(call layout_stage,scripts/reset_spread.tcl,$(LANE_SPREAD_OUT)/$$corner.log); \
	done
	python3 scripts/reset_spread.py --margin $(LANE_SPREAD_MARGIN) $(LANE_SPREAD_FILES) | tee $(LANE_SPREAD_OUT)/summary.txt

lane-reset-spread-fault: lane-reset-spread
	if python3 scripts/reset_spread.py --margin $(LANE_SPREAD_FAULT_MARGIN) $(LANE_SPREAD_FILES) > $(LANE_SPREAD_OUT)/fault.txt; then \
	  cat $(LANE_SPREAD_OUT)/fault.txt; echo "lane-reset-spread-fault: the check passed with $(LANE_SPREAD_FAULT_MARGIN) ns kept"; exit 1; fi
	grep FAIL $(LANE_SPREAD_OUT)/fault.txt
