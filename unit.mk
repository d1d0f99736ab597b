# Directed unit tests that reach inside tof3_top. Outputs go to build/unit.

UNIT_OUT := build/unit
UNIT_TIMEOUT := 300
UNIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MODELS = $(UNIT_CELL_MODELS)/sg13g2_udp.v $(UNIT_CELL_MODELS)/sg13g2_stdcell.v \
  $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist,$(UNIT_SRAM_MODELS)/$(name).v)
UNIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tof3_top.json"))["files"]))')

.PHONY: sram-access sram-power-probe unit unit-reset-upset unit-sram-reset unit-bank-upset unit-tile unit-veto-timing unit-faults \
  unit-reset-upset-fault unit-reset-upset-stuck-fault unit-sram-reset-fault unit-veto-timing-fault unit-sram-enable-fault \
  unit-reg-reset-read unit-reg-reset-read-fault unit-reg-reset-read-ack-fault unit-reg-reset-tear unit-reg-reset-tear-fault

unit: unit-reset-upset unit-sram-reset unit-bank-upset unit-tile unit-veto-timing unit-reg-reset-read unit-reg-reset-tear \
  unit-lane-reset-tear unit-bist-smoke unit-bist-faults unit-gates

# $(call unit_run,NAME,BENCH,RTL)
# The file list names the RTL given, so a fault run swaps in its patched copy.
# The simulator starts a thread per core, so the run is held to the first
# $(THREADS) cores.
UNIT_CORES = 0-$(shell echo $$(( $(or $(THREADS),4) - 1 )))
unit_run = mkdir -p $(UNIT_OUT) && ls $(3) > /dev/null && \
  printf '%s\n' $(3) $(UNIT_MODELS) tests/unit/reg_host.sv tests/unit/$(2).sv > $(UNIT_OUT)/$(1).f && \
  taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(UNIT_OUT)/$(1).f,$(2),1,$(UNIT_OUT)/$(1).log)

unit-reset-upset:
	$(call unit_run,reset_upset,reset_upset_tb,$(UNIT_RTL))
	grep -E 'voted output|test mode|function mode|limit|reads 0x|RESET UPSET' $(UNIT_OUT)/reset_upset.log \
	  | tee $(UNIT_OUT)/reset_upset.txt
	grep -q '^RESET UPSET PASS' $(UNIT_OUT)/reset_upset.log

unit-sram-reset:
	$(call unit_run,sram_reset,sram_reset_tb,$(UNIT_RTL))
	grep -E '^(reset|pins|tables|port|read back|SRAM RESET)' $(UNIT_OUT)/sram_reset.log | tee $(UNIT_OUT)/sram_reset.txt
	grep -q '^SRAM RESET PASS' $(UNIT_OUT)/sram_reset.log

# Bit flips in the bank SRAM model's array, through the top-level bench's bank_upset test. The
# simulator reads a +word line of the file list as a plusarg.
UNIT_BENCH = tb/tof_pins.sv tb/tof_ref_pkg.sv tb/tof_bench_pkg.sv tb/tof_tb.sv
unit-bank-upset:
	mkdir -p $(UNIT_OUT)
	printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) $(UNIT_BENCH) tests/unit/bank_upset_tb.sv +test=bank_upset > $(UNIT_OUT)/bank_upset.f
	taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(UNIT_OUT)/bank_upset.f,bank_upset_tb,1,$(UNIT_OUT)/bank_upset.log)
	grep -q '^BENCH PASS' $(UNIT_OUT)/bank_upset.log

# SRAM accesses of one project-bench run (default the sustained workload), counted at
# each macro's pins, for the SRAMs' share of the power (scripts/sram_power.py).
SRAM_ACCESS_RUN ?= workload
sram-access:
	mkdir -p $(UNIT_OUT)
	printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) $(UNIT_BENCH) tests/unit/sram_access_tb.sv +test=$(SRAM_ACCESS_RUN) \
	  > $(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).f
	taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).f,sram_access_tb,1,$(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).log)
	grep -q '^BENCH PASS' $(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).log
	grep '^SRAM ACCESS' $(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).log | tee $(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).txt
	test $$(grep -c '^SRAM ACCESS' $(UNIT_OUT)/sram_access_$(SRAM_ACCESS_RUN).txt) -eq 6

# How the power check weighs the SRAM Liberty's access energies: each SRAM alone in
# OpenSTA at set enable duties (scripts/sram_when_probe.tcl). Fails unless the figures
# follow the product of the duties (runs/power_trace_2_1.rst).
sram-power-probe:
	mkdir -p $(UNIT_OUT)/probe
	PROBE_DIR=$(UNIT_OUT)/probe sta -no_init -exit scripts/sram_when_probe.tcl > $(UNIT_OUT)/probe/sta.log 2>&1
	grep '^PROBE' $(UNIT_OUT)/probe/sta.log > $(UNIT_OUT)/probe/probe.log
	python3 scripts/sram_power.py - --probe $(UNIT_OUT)/probe/probe.log | tee $(UNIT_OUT)/probe/summary.txt

# the tile alone at its own ports, every output checked every cycle
UNIT_TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tof3_tile.json"))["files"]))')
unit-tile:
	mkdir -p $(UNIT_OUT)
	printf '%s\n' $(UNIT_TILE_RTL) $(UNIT_CELL_MODELS)/sg13g2_udp.v $(UNIT_CELL_MODELS)/sg13g2_stdcell.v tb/tof_ref_pkg.sv \
	  tests/unit/tof3_tile_tb.sv +seed=1 > $(UNIT_OUT)/tile.f
	taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(UNIT_OUT)/tile.f,tof3_tile_tb,1,$(UNIT_OUT)/tile.log)
	grep -q '^BENCH PASS' $(UNIT_OUT)/tile.log

# the delayed veto's first result at the pins, against the core's CTRL write
unit-veto-timing:
	$(call unit_run,veto_timing,veto_timing_tb,$(UNIT_RTL))
	grep -E '^(writes|results|VETO TIMING)' $(UNIT_OUT)/veto_timing.log | tee $(UNIT_OUT)/veto_timing.txt
	grep -q '^VETO TIMING PASS' $(UNIT_OUT)/veto_timing.log

# register reads through the bridge with a core reset 0 to 100 ns after the core's acknowledge or 0 to 60 ns
# after acceptance
REG_RESET_READ_LINES := ^(reads|resets|returned|repeats|copies|phases|acks|errors|REG RESET READ)
unit-reg-reset-read:
	$(call unit_run,reg_reset_read,reg_reset_read_tb,$(UNIT_RTL))
	grep -E '$(REG_RESET_READ_LINES)' $(UNIT_OUT)/reg_reset_read.log | tee $(UNIT_OUT)/reg_reset_read.txt
	grep -q '^REG RESET READ PASS' $(UNIT_OUT)/reg_reset_read.log

# register reads through the bridge alone, the core reset's fall reaching the bridge, core_done
# and each core_rdata bit at its own time, 10 ns before to 3 ns after the edge that loads the word
REG_RESET_TEAR_RTL := rtl/tof_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reg_bridge.sv
REG_RESET_TEAR_LINES := ^(reads|torn loads|returned|errors|REG RESET TEAR)
unit-reg-reset-tear:
	$(call unit_run,reg_reset_tear,reg_reset_tear_tb,$(REG_RESET_TEAR_RTL))
	grep -E '$(REG_RESET_TEAR_LINES)' $(UNIT_OUT)/reg_reset_tear.log | tee $(UNIT_OUT)/reg_reset_tear.txt
	grep -q '^REG RESET TEAR PASS' $(UNIT_OUT)/reg_reset_tear.log

# Each test must fail on a patched copy of the RTL: the vote replaced by copy 0
# alone, the two table address flops of lane_mem that drive the SRAM's address
# (read and write) given an asynchronous reset, and the veto taken one cycle late
# through an extra flop.
UNIT_FAULTS := $(UNIT_OUT)/faults

unit-faults: unit-reset-upset-fault unit-reset-upset-stuck-fault unit-sram-reset-fault unit-veto-timing-fault unit-sram-enable-fault \
  unit-reg-reset-read-fault unit-reg-reset-read-ack-fault unit-reg-reset-tear-fault unit-lane-reset-tear-fault \
  unit-bist-smoke-fault unit-bist-monitor-fault unit-gates-fault

unit-reset-upset-fault:
	mkdir -p $(UNIT_FAULTS)
	python3 tests/unit/patch_rtl.py single_vote rtl/reset_sync.sv $(UNIT_FAULTS)/reset_sync.sv
	( $(call unit_run,reset_upset_fault,reset_upset_tb,$(subst rtl/reset_sync.sv,$(UNIT_FAULTS)/reset_sync.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E 'WRONG|reads 0x|RESET UPSET' $(UNIT_OUT)/reset_upset_fault.log | tee $(UNIT_FAULTS)/reset_upset.txt
	grep -q '^RESET UPSET FAIL' $(UNIT_OUT)/reset_upset_fault.log

# The first stage of the core's copy 0 held at 1 (top mutant 9 of release 2.4's draw), which
# the vote hides at the pins: the copy's output must no longer fall when that stage is struck.
unit-reset-upset-stuck-fault:
	printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) tests/unit/reg_host.sv tests/unit/reset_upset_tb.sv +stuck_copy0 \
	  > $(UNIT_OUT)/reset_upset_stuck.f
	( taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) \
	  $(call simulate_models,$(UNIT_OUT)/reset_upset_stuck.f,reset_upset_tb,1,$(UNIT_OUT)/reset_upset_stuck.log) ) \
	  > /dev/null || true
	grep -E 'upset not applied|RESET UPSET' $(UNIT_OUT)/reset_upset_stuck.log | tee $(UNIT_OUT)/reset_upset_stuck.txt
	grep -q '^RESET UPSET FAIL' $(UNIT_OUT)/reset_upset_stuck.log
	grep -q 'copy 0 stage1: copy outputs seen low 000' $(UNIT_OUT)/reset_upset_stuck.log

unit-sram-reset-fault:
	mkdir -p $(UNIT_FAULTS)
	python3 tests/unit/patch_rtl.py reset_table_addr rtl/lane_mem.sv $(UNIT_FAULTS)/lane_mem.sv
	( $(call unit_run,sram_reset_fault,sram_reset_tb,$(subst rtl/lane_mem.sv,$(UNIT_FAULTS)/lane_mem.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E '^(reset|pins|tables|port|read back|SRAM RESET)|changed at|holds' $(UNIT_OUT)/sram_reset_fault.log \
	  > $(UNIT_FAULTS)/sram_reset.txt || true
	grep -v holds $(UNIT_FAULTS)/sram_reset.txt
	grep -m 8 holds $(UNIT_FAULTS)/sram_reset.txt || true
	grep -q '^SRAM RESET FAIL' $(UNIT_OUT)/sram_reset_fault.log

unit-veto-timing-fault:
	mkdir -p $(UNIT_FAULTS)
	python3 tests/unit/patch_rtl.py late_veto rtl/reg_file.sv $(UNIT_FAULTS)/reg_file.sv
	( $(call unit_run,veto_timing_fault,veto_timing_tb,$(subst rtl/reg_file.sv,$(UNIT_FAULTS)/reg_file.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E '^(writes|results|VETO TIMING)|expected' $(UNIT_OUT)/veto_timing_fault.log > $(UNIT_FAULTS)/veto_timing.txt || true
	grep -v expected $(UNIT_FAULTS)/veto_timing.txt
	grep -m 6 'expected' $(UNIT_FAULTS)/veto_timing.txt || true
	grep -q '^VETO TIMING FAIL' $(UNIT_OUT)/veto_timing_fault.log

unit-sram-enable-fault:
	mkdir -p $(UNIT_FAULTS)/enable
	python3 tests/unit/patch_rtl.py table_read_always rtl/lane_mem.sv $(UNIT_FAULTS)/enable/lane_mem.sv
	( $(call unit_run,sram_enable_fault,sram_reset_tb,$(subst rtl/lane_mem.sv,$(UNIT_FAULTS)/enable/lane_mem.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E 'misused|SRAM RESET' $(UNIT_OUT)/sram_enable_fault.log | tee $(UNIT_FAULTS)/sram_enable.txt
	grep -q '^SRAM RESET FAIL' $(UNIT_OUT)/sram_enable_fault.log

# The bridge reloading its read data at every core completion, as in release 2.6, must fail
# on read_data changing within a clk period before the edge that copies it.
unit-reg-reset-read-fault:
	mkdir -p $(UNIT_FAULTS)/bridge
	rm -f $(UNIT_OUT)/reg_reset_read_fault.log
	python3 tests/unit/patch_rtl.py read_data_every_done rtl/reg_bridge.sv $(UNIT_FAULTS)/bridge/reg_bridge.sv
	( $(call unit_run,reg_reset_read_fault,reg_reset_read_tb,$(subst rtl/reg_bridge.sv,$(UNIT_FAULTS)/bridge/reg_bridge.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E '$(REG_RESET_READ_LINES)|changed' $(UNIT_OUT)/reg_reset_read_fault.log > $(UNIT_FAULTS)/reg_reset_read.txt || true
	grep -v changed $(UNIT_FAULTS)/reg_reset_read.txt
	grep -m 6 changed $(UNIT_FAULTS)/reg_reset_read.txt || true
	grep -q '^REG RESET READ FAIL' $(UNIT_OUT)/reg_reset_read_fault.log
	grep -qE '^copies: .*, [1-9][0-9]* within ' $(UNIT_OUT)/reg_reset_read_fault.log

# The acknowledge of a repeated access set before the core's answer must be seen.
unit-reg-reset-read-ack-fault:
	mkdir -p $(UNIT_FAULTS)/ack
	rm -f $(UNIT_OUT)/reg_reset_read_ack_fault.log
	python3 tests/unit/patch_rtl.py ack_before_answer rtl/reg_bridge.sv $(UNIT_FAULTS)/ack/reg_bridge.sv
	( $(call unit_run,reg_reset_read_ack_fault,reg_reset_read_tb,$(subst rtl/reg_bridge.sv,$(UNIT_FAULTS)/ack/reg_bridge.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E '$(REG_RESET_READ_LINES)' $(UNIT_OUT)/reg_reset_read_ack_fault.log | tee $(UNIT_FAULTS)/reg_reset_read_ack.txt
	grep -q '^REG RESET READ FAIL' $(UNIT_OUT)/reg_reset_read_ack_fault.log
	grep -qE '^acks: .*, [1-9][0-9]* before ' $(UNIT_OUT)/reg_reset_read_ack_fault.log

# The bridge keeping a load without looking at the core reset, as release 2.7 did in effect,
# must return a torn word.
unit-reg-reset-tear-fault:
	mkdir -p $(UNIT_FAULTS)/tear
	rm -f $(UNIT_OUT)/reg_reset_tear_fault.log
	python3 tests/unit/patch_rtl.py keep_unchecked rtl/reg_bridge.sv $(UNIT_FAULTS)/tear/reg_bridge.sv
	( $(call unit_run,reg_reset_tear_fault,reg_reset_tear_tb,$(subst rtl/reg_bridge.sv,$(UNIT_FAULTS)/tear/reg_bridge.sv,$(REG_RESET_TEAR_RTL))) ) \
	  > /dev/null || true
	grep -E '$(REG_RESET_TEAR_LINES)|returned 0x' $(UNIT_OUT)/reg_reset_tear_fault.log > $(UNIT_FAULTS)/reg_reset_tear.txt || true
	grep -v 'returned 0x' $(UNIT_FAULTS)/reg_reset_tear.txt
	grep -m 6 'returned 0x' $(UNIT_FAULTS)/reg_reset_tear.txt || true
	grep -q '^REG RESET TEAR FAIL' $(UNIT_OUT)/reg_reset_tear_fault.log
	grep -qE '^returned: .*, [1-9][0-9]* other words' $(UNIT_OUT)/reg_reset_tear_fault.log

# SRAM self-test through the register port: a fault-free test, upset words and a core reset
.PHONY: unit-bist-smoke unit-bist-smoke-fault
unit-bist-smoke:
	$(call unit_run,bist_smoke,bist_smoke_tb,$(UNIT_RTL))
	grep -E '^(fault-free|table upset|bank and table|core reset|BIST SMOKE)|reads' $(UNIT_OUT)/bist_smoke.log \
	  | tee $(UNIT_OUT)/bist_smoke.txt
	grep -q '^BIST SMOKE PASS' $(UNIT_OUT)/bist_smoke.log

# The same test on a copy of the RTL whose selects write B in every step must fail.
unit-bist-smoke-fault:
	mkdir -p $(UNIT_FAULTS)/bist
	sed 's/(polarity ? BACKGROUND_INVERSE : BACKGROUND)/BACKGROUND/' rtl/sram_select.sv > $(UNIT_FAULTS)/bist/sram_select.sv
	! cmp -s rtl/sram_select.sv $(UNIT_FAULTS)/bist/sram_select.sv
	( $(call unit_run,bist_smoke_fault,bist_smoke_tb,$(subst rtl/sram_select.sv,$(UNIT_FAULTS)/bist/sram_select.sv,$(UNIT_RTL))) ) \
	  > /dev/null || true
	grep -E '^(fault-free|table upset|bank and table|core reset|BIST SMOKE)|reads' $(UNIT_OUT)/bist_smoke_fault.log \
	  | tee $(UNIT_FAULTS)/bist_smoke.txt
	grep -q '^BIST SMOKE FAIL' $(UNIT_OUT)/bist_smoke_fault.log

# Self-test against planted SRAM faults, tests/unit/sram_fault.sv standing in for the RTL's two
# SRAM wrappers: one run a fault, each SRAM with one fault of every class, one run with two
# faults that the March meets in the same access, and a fault-free run with the access monitor.
# FAULT is SRAM:CLASS:ADDRESS:BIT:OTHER:VALUE (tests/unit/sram_fault.sv).
BIST_RTL = $(filter-out %/sram_256x64.sv %/sram_512x64.sv,$(UNIT_RTL)) tb/tof_ref_pkg.sv tests/unit/sram_fault.sv
BIST_DIR = $(UNIT_OUT)/bist
BIST_FAULT_clean :=
BIST_FAULT_bank0_stuck := bank0:stuck:37:4:0:0
BIST_FAULT_bank0_rise := bank0:rise:100:5:0:0
BIST_FAULT_bank0_decoder := bank0:decoder:200:0:150:0
BIST_FAULT_bank0_invert := bank0:invert:60:4:61:0
BIST_FAULT_bank1_stuck := bank1:stuck:5:4:0:1
BIST_FAULT_bank1_fall := bank1:fall:129:5:0:0
BIST_FAULT_bank1_decoder := bank1:decoder:17:0:230:0
BIST_FAULT_bank1_set := bank1:set:222:4:223:0
BIST_FAULT_bank2_stuck := bank2:stuck:254:5:0:1
BIST_FAULT_bank2_rise := bank2:rise:77:4:0:0
BIST_FAULT_bank2_decoder := bank2:decoder:140:0:3:0
BIST_FAULT_bank2_set := bank2:set:201:4:200:1
BIST_FAULT_table0_stuck := table0:stuck:300:5:0:0
BIST_FAULT_table0_fall := table0:fall:411:4:0:0
BIST_FAULT_table0_decoder := table0:decoder:9:0:450:0
BIST_FAULT_table0_invert := table0:invert:256:5:255:0
BIST_FAULT_table1_stuck := table1:stuck:510:4:0:0
BIST_FAULT_table1_fall := table1:fall:33:5:0:0
BIST_FAULT_table1_decoder := table1:decoder:480:0:100:0
BIST_FAULT_table1_set := table1:set:350:5:351:0
BIST_FAULT_table2_stuck := table2:stuck:128:4:0:1
BIST_FAULT_table2_rise := table2:rise:257:5:0:0
BIST_FAULT_table2_decoder := table2:decoder:64:0:300:0
BIST_FAULT_table2_set := table2:set:400:5:399:1
BIST_FAULT_double := bank2:stuck:37:4:0:0 table0:stuck:37:4:0:0
BIST_RUNS := $(patsubst BIST_FAULT_%,%,$(filter BIST_FAULT_%,$(.VARIABLES)))

# $(call bist_run,NAME,PLUSARGS)
bist_run = mkdir -p $(BIST_DIR) && \
  { printf '%s\n' $(BIST_RTL) $(UNIT_MODELS) tests/unit/bist_fault_tb.sv; \
    n=0; for fault in $(BIST_FAULT_$(1)); do echo "+fault$$n=$$fault"; n=$$((n + 1)); done; \
    printf '%s\n' $(2); } > $(BIST_DIR)/$(1).f && \
  ( taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(BIST_DIR)/$(1).f,bist_fault_tb,1,$(BIST_DIR)/$(1).log) ) \
  > /dev/null || true

.PHONY: unit-bist-faults unit-bist-monitor-fault
unit-bist-faults:
	rm -rf $(BIST_DIR)
	$(foreach run,$(BIST_RUNS),$(call bist_run,$(run)) && ) true
	grep -h -e 'first seen by access' -e '^test started' -e '^monitor:' -e '^busy length' $(BIST_DIR)/*.log \
	  | tee $(BIST_DIR)/summary.txt
	for run in $(BIST_RUNS); do grep -q '^BIST FAULT PASS' $(BIST_DIR)/$$run.log \
	  || { echo "$$run failed:"; grep -m 8 -e ERROR -e MONITOR -e FATAL -e error $(BIST_DIR)/$$run.log; exit 1; }; done
	for step in 1 2 3 4 5; do grep -q "step $$step address" $(BIST_DIR)/summary.txt \
	  || { echo "no fault is first seen in step $$step"; exit 1; }; done
	echo "$(words $(BIST_RUNS)) runs passed"

# The fault-free run's bench, told nothing of a decoder fault in table 1, must fail at the monitor.
unit-bist-monitor-fault:
	rm -f $(BIST_DIR)/monitor_fault.log
	$(call bist_run,monitor_fault,+fault0=table1:decoder:480:0:100:0 +expect_clean)
	grep -m 4 '^MONITOR' $(BIST_DIR)/monitor_fault.log
	grep -q '^BIST FAULT FAIL' $(BIST_DIR)/monitor_fault.log

# Clock gates of release 2.3 against ungated copies of their registers (tests/unit/gate_shadow_top.sv):
# the project bench in its sustained workload and in the tests of table accesses and scrub,
# re-alignment and core reset. The last three run the self-test and must show its compares.
# The SRAMs are the fault wrapper without a fault, whose read data is X outside the cycle after
# a read, so a capture register that loads without a read takes X. Their words start at zero,
# because the workload's scrub reads words never written and would otherwise turn X itself.
GATES_OUT := $(UNIT_OUT)/gates
GATES_TESTS := workload ecc reframe core_reset
GATES_SELFTEST_TESTS := ecc reframe core_reset
GATES_RTL = $(filter-out %/sram_256x64.sv %/sram_512x64.sv,$(UNIT_RTL))

# $(call gates_run,NAME,TEST,RTL)
gates_run = mkdir -p $(GATES_OUT) && ls $(3) > /dev/null && \
  printf '%s\n' $(3) $(UNIT_MODELS) $(UNIT_BENCH) tests/unit/sram_fault.sv tests/unit/gate_shadow_top.sv +test=$(2) +sram_zero \
  $(if $(filter $(2),$(GATES_SELFTEST_TESTS)),+selftest) > $(GATES_OUT)/$(1).f && \
  taskset -c $(UNIT_CORES) timeout $(UNIT_TIMEOUT) $(call simulate_models,$(GATES_OUT)/$(1).f,gate_shadow_top,1,$(GATES_OUT)/$(1).log)

.PHONY: unit-gates unit-gates-fault
GATES_RUNS := $(GATES_TESTS:%=top_%)
unit-gates:
	rm -f $(GATES_OUT)/*.log
	$(foreach test,$(GATES_TESTS),( $(call gates_run,top_$(test),$(test),$(GATES_RTL)) ) || true; )
	for run in $(GATES_RUNS); do echo "$$run:"; grep -E '^(gate |hold |compare |GATE SHADOW|BENCH)' $(GATES_OUT)/$$run.log; done \
	  | tee $(GATES_OUT)/summary.txt
	failed=; for run in $(GATES_RUNS); do grep -q '^BENCH PASS' $(GATES_OUT)/$$run.log \
	  && grep -q '^GATE SHADOW PASS' $(GATES_OUT)/$$run.log && continue; failed="$$failed $$run"; echo "$$run failed:"; \
	  grep -m 8 -E 'GATE (MISMATCH|HOLD)|COMPARE OUT|FATAL|BENCH FAIL|^compare .*: 0 lanes' \
	  $(GATES_OUT)/$$run.log; done; test -z "$$failed"
	# The best-of-four and result registers see a new D without a load only inside a core reset, so
	# each group's hold check must have had something to catch in one of the runs, not in each.
	cat $(GATES_RUNS:%=$(GATES_OUT)/%.log) | awk '/^hold / { name = $$2; sub(":", "", name); \
	  for (i = 1; i <= NF; i++) if ($$i == "with" && $$(i + 1) == "D") chances[name] += $$(i - 1); seen[name] = 1 } \
	  END { for (name in seen) { print "hold " name ": " chances[name] " edges with D unlike Q in all runs"; \
	  if (chances[name] == 0) bad = 1 } if (length(seen) == 0) { print "no hold lines"; bad = 1 } exit bad }' \
	  | tee -a $(GATES_OUT)/summary.txt

# Each fault is a patched copy of one RTL file that the checks must catch: a gate's enable
# a cycle off or missing a case (gate line), a gate's enable tied to 1 (hold line), and the
# self-test's compare a cycle early or late (compare line). A fault is the patch, the RTL
# file, the test and the report line whose count must be nonzero. The enables tied to 1 run
# the core reset test, the only one in which the best-of-four and result registers see a new
# D input with their enable off.
GATES_FAULT_DIR := $(GATES_OUT)/faults
GATES_FAULT_bank_q := bank_q_same_cycle lane_mem workload gate lane_mem.bank_q
GATES_FAULT_table_q := table_q_same_cycle lane_mem workload gate lane_mem.table_q
GATES_FAULT_side_pipe := side_pipe_late reduce workload gate reduce.side_pipe
GATES_FAULT_best := best_late reduce workload gate reduce.best
GATES_FAULT_result := result_late reduce workload gate reduce.result_data
GATES_FAULT_read_tags := read_tags_late xing_ctrl workload gate xing_ctrl.read_tags
GATES_FAULT_side_entry := side_entry_late xing_ctrl workload gate xing_ctrl.side_entry
GATES_FAULT_bank_q_on := bank_q_always_on lane_mem core_reset hold lane_mem.bank_q
GATES_FAULT_table_q_on := table_q_always_on lane_mem core_reset hold lane_mem.table_q
GATES_FAULT_side_pipe_on := side_pipe_always_on reduce core_reset hold reduce.side_pipe
GATES_FAULT_best_on := best_always_on reduce core_reset hold reduce.best
GATES_FAULT_result_on := result_always_on reduce core_reset hold reduce.result_data
GATES_FAULT_read_tags_on := read_tags_always_on xing_ctrl core_reset hold xing_ctrl.read_tags
GATES_FAULT_side_entry_on := side_entry_always_on xing_ctrl core_reset hold xing_ctrl.side_entry
GATES_FAULT_compare_early := compare_early mbist ecc compare lane_mem.self_test
GATES_FAULT_compare_late := compare_late mbist ecc compare lane_mem.self_test
GATES_FAULTS := bank_q table_q side_pipe best result read_tags side_entry \
  bank_q_on table_q_on side_pipe_on best_on result_on read_tags_on side_entry_on compare_early compare_late
GATES_FAULT_TARGETS := $(GATES_FAULTS:%=unit-gates-fault-%)

.PHONY: $(GATES_FAULT_TARGETS)
unit-gates-fault: $(GATES_FAULT_TARGETS)
	echo "$(words $(GATES_FAULTS)) gate faults caught"

$(GATES_FAULT_TARGETS): unit-gates-fault-%:
	mkdir -p $(GATES_FAULT_DIR)/$*
	rm -f $(GATES_OUT)/fault_$*.log
	python3 tests/unit/patch_rtl.py $(word 1,$(GATES_FAULT_$*)) rtl/$(word 2,$(GATES_FAULT_$*)).sv \
	  $(GATES_FAULT_DIR)/$*/$(word 2,$(GATES_FAULT_$*)).sv
	( $(call gates_run,fault_$*,$(word 3,$(GATES_FAULT_$*)),$(subst rtl/$(word 2,$(GATES_FAULT_$*)).sv,$(GATES_FAULT_DIR)/$*/$(word 2,$(GATES_FAULT_$*)).sv,$(GATES_RTL))) ) \
	  > /dev/null || true
	grep -E '^($(word 4,$(GATES_FAULT_$*)) $(word 5,$(GATES_FAULT_$*)):|GATE SHADOW|BENCH)' $(GATES_OUT)/fault_$*.log \
	  | tee $(GATES_FAULT_DIR)/$*/summary.txt
	grep -m 2 -E 'GATE (MISMATCH|HOLD)|COMPARE OUT' $(GATES_OUT)/fault_$*.log || true
	grep -q '^GATE SHADOW FAIL' $(GATES_OUT)/fault_$*.log
	grep -qE '^$(word 4,$(GATES_FAULT_$*)) $(word 5,$(GATES_FAULT_$*)): .*, [1-9][0-9]* (mismatches|out of step)$$' \
	  $(GATES_OUT)/fault_$*.log
