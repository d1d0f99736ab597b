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
LANE_TEAR_RELEASE := b11fe82
LANE_TEAR_UNITS := reg_file xing_ctrl lane_mem
LANE_TEAR_FAULT_DIR = $(UNIT_FAULTS)/lane_tear
LANE_TEAR_FAULT_RTL = $(foreach file,$(LANE_TEAR_RTL),$(if $(filter $(basename $(notdir $(file))),$(LANE_TEAR_UNITS)),\
  $(LANE_TEAR_FAULT_DIR)/$(notdir $(file)),$(file)))

unit-lane-reset-tear-fault:
	mkdir -p $(LANE_TEAR_FAULT_DIR)
	rm -f $(UNIT_OUT)/lane_reset_tear_fault.log
	for unit in $(LANE_TEAR_UNITS); do git show $(LANE_TEAR_RELEASE):rtl/$$unit.sv > $(LANE_TEAR_FAULT_DIR)/$$unit.sv || exit 1; done
	( $(call lane_tear_run,lane_reset_tear_fault,$(LANE_TEAR_FAULT_RTL),+define+RELEASE_2_8 +shown=2000) ) \
	  > /dev/null || true
	grep -E '$(LANE_TEAR_LINES)|holds 0x' $(UNIT_OUT)/lane_reset_tear_fault.log > $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -v 'holds 0x' $(LANE_TEAR_FAULT_DIR)/summary.txt
	grep -m 4 'holds 0x' $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -m 2 'holds 0x.*(word B)' $(LANE_TEAR_FAULT_DIR)/summary.txt || true
	grep -q '^LANE RESET TEAR FAIL' $(UNIT_OUT)/lane_reset_tear_fault.log
	grep -qE '^sweep read back, slow: .*, [1-9][0-9]* wrong$$' $(UNIT_OUT)/lane_reset_tear_fault.log
	grep -q 'read back, slow delays, .* holds 0x' $(UNIT_OUT)/lane_reset_tear_fault.log
