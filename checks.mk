# Checks of our own on the netlists: scan shift through every chain, and control
# outputs known after reset. Outputs go to build/checks.

CHECKS_OUT := build/checks
CHECK_TIMEOUT := 900
CHECK_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELLS = $(CHECK_CELL_MODELS)/sg13g2_udp.v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v
CHECK_SRAMS = $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist,$(CHECK_SRAM_MODELS)/$(name).v)

# RTL of the top, with and without the tile's own units
check_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
CHECK_TOP_RTL = $(call check_design_files,tof3_top)
CHECK_TOP_OWN_RTL = $(filter-out $(filter-out rtl/tof_pkg.sv rtl/clock_gate.sv,$(call check_design_files,tof3_tile)),$(CHECK_TOP_RTL))

.PHONY: scan-shift scan-shift-faults reset-x reset-x-faults checks-force
checks-force:

# scan shift
# The level is a setting, so the same target runs the tile now and the top once its
# chains are stitched (make scan-shift SCAN_LEVEL=top).
SCAN_LEVEL ?= tile
ifeq ($(SCAN_LEVEL),top)
SCAN_TOP ?= tof3_top
SCAN_NETLIST ?= build/tof3_top/place.v
SCAN_CHAINS ?= 5
SCAN_REPORT ?= build/tof3_top/logs/place.log
SCAN_TILE_NETLIST ?= build/tof3_tile/place.v
SCAN_MACROS ?= tof3_tile=$(SCAN_TILE_NETLIST)
SCAN_CLOCKS ?= 4=cfg_clk
SCAN_MODELS ?= $(CHECK_SRAMS) $(SCAN_TILE_NETLIST)
SCAN_WRAPPER ?= tests/scan_dut_top.sv
# the delayed veto's copies, on the chains since release 1.2
SCAN_NAMED ?= u_reg_file.g_veto.veto_copy*
else
SCAN_TOP ?= tof3_tile
SCAN_NETLIST ?= build/tof3_tile/place.v
SCAN_CHAINS ?= 1
SCAN_REPORT ?= build/tof3_tile/logs/scan.log
SCAN_MACROS ?=
SCAN_CLOCKS ?= 0=clk
SCAN_MODELS ?=
SCAN_WRAPPER ?= tests/scan_dut_tile.sv
endif
SCAN_OUT = $(CHECKS_OUT)/scan_$(SCAN_LEVEL)_$(basename $(notdir $(SCAN_NETLIST)))
# The check reads the netlist as it is. SCAN_STAGE=build/tof3_tile/place.odb makes it
# rebuild the layout first.
SCAN_STAGE ?= $(SCAN_NETLIST)
SCAN_FAULTS := cut invert skip extra open

scan-shift: $(SCAN_STAGE)
	mkdir -p $(SCAN_OUT)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) \
	  --report $(SCAN_REPORT) $(foreach macro,$(SCAN_MACROS),--macro $(macro)) \
	  $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) $(foreach pattern,$(SCAN_NAMED),--named '$(pattern)') \
	  --package $(SCAN_OUT)/scan_chains_pkg.sv \
	  | tee $(SCAN_OUT)/chains.txt
	printf '%s\n' $(SCAN_OUT)/scan_chains_pkg.sv $(CHECK_CELLS) $(SCAN_MODELS) $(SCAN_NETLIST) \
	  $(SCAN_WRAPPER) tests/scan_shift_tb.sv > $(SCAN_OUT)/scan.f
	timeout $(CHECK_TIMEOUT) $(call simulate_models,$(SCAN_OUT)/scan.f,scan_shift_tb,1,$(SCAN_OUT)/scan.log)
	grep -E '^(chain|SCAN SHIFT)' $(SCAN_OUT)/scan.log | tee $(SCAN_OUT)/summary.txt
	grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/scan.log

# Each broken copy of the netlist must make the scan shift fail, and fail in the
# testbench rather than in the build.
scan-shift-faults: scan-shift
	mkdir -p $(SCAN_OUT)/faults
	rm -f $(SCAN_OUT)/faults/summary.txt
	for kind in $(SCAN_FAULTS); do \
	  fault=$(SCAN_OUT)/faults/$$kind; \
	  python3 scripts/scan_fault.py $(SCAN_NETLIST) --top $(SCAN_TOP) --kind $$kind --output $$fault.v \
	    | tee -a $(SCAN_OUT)/faults/summary.txt; \
	  sed 's#^$(SCAN_NETLIST)$$#'$$fault.v'#' $(SCAN_OUT)/scan.f > $$fault.f; \
	  ( timeout $(CHECK_TIMEOUT) $(call simulate_models,$$fault.f,scan_shift_tb,1,$$fault.log) ) > /dev/null || true; \
	  grep -E '^(chain [0-9]+:|SCAN SHIFT)' $$fault.log | tee -a $(SCAN_OUT)/faults/summary.txt; \
	done
	test $$(grep -c '^SCAN SHIFT FAIL' $(SCAN_OUT)/faults/summary.txt) -eq $(words $(SCAN_FAULTS))

# four-state runs from reset
# The top's netlists, with the tiles' netlists inside them
RESET_X_RUNS ?= rtl tile_synth tile_place tile_final top_synth top_final
RESET_X_FAULT_RUNS ?= rtl tile_synth
RESET_X_BENCHES := reset_x_tb reset_x_data_tb
RESET_X_OUT := $(CHECKS_OUT)/reset_x
reset_x_files_rtl = $(CHECK_TOP_RTL)
reset_x_files_tile_synth = $(CHECK_TOP_OWN_RTL) build/tof3_tile/synth.v
reset_x_files_tile_place = $(CHECK_TOP_OWN_RTL) build/tof3_tile/place.v
reset_x_files_tile_final = $(CHECK_TOP_OWN_RTL) build/tof3_tile/final.v
reset_x_files_top_synth = rtl/tof_pkg.sv build/tof3_top/synth.v build/tof3_tile/synth.v
reset_x_files_top_place = rtl/tof_pkg.sv build/tof3_top/place.v build/tof3_tile/place.v
reset_x_files_top_final = rtl/tof_pkg.sv $(RELEASE_TOP)/final.v build/tof3_tile/final.v

# $(call reset_x_list,RUN) and $(call reset_x_bench,RUN,BENCH)
reset_x_list = mkdir -p $(RESET_X_OUT) && ls $(reset_x_files_$(1)) > /dev/null && \
  printf '%s\n' $(reset_x_files_$(1)) $(CHECK_SRAMS) $(CHECK_CELLS) tests/reset_x_tb.sv > $(RESET_X_OUT)/$(1).f
reset_x_bench = timeout $(CHECK_TIMEOUT) $(call simulate_models,$(RESET_X_OUT)/$(1).f,$(2),1,$(RESET_X_OUT)/$(1)_$(2).log)

reset-x: $(foreach run,$(RESET_X_RUNS),$(RESET_X_OUT)/$(run).txt)
	cat $^

$(RESET_X_OUT)/%.txt: checks-force
	$(call reset_x_list,$*)
	echo "run $*: $(reset_x_files_$*)" > $@.new
	$(foreach bench,$(RESET_X_BENCHES),$(call reset_x_bench,$*,$(bench)) ;) true
	$(foreach bench,$(RESET_X_BENCHES),grep -E 'released|ID read|unknown|control|data |RESET X' \
	  $(RESET_X_OUT)/$*_$(bench).log >> $@.new ;) true
	test $$(grep -c '^RESET X PASS' $@.new) -eq $(words $(RESET_X_BENCHES))
	mv $@.new $@

# The bench variants that never assert or never release the resets must fail.
RESET_X_FAULTS := reset_x_no_reset_tb reset_x_stuck_tb
reset-x-faults:
	rm -f $(RESET_X_OUT)/faults.txt
	$(foreach run,$(RESET_X_FAULT_RUNS),$(call reset_x_list,$(run)) ; $(foreach bench,$(RESET_X_FAULTS),\
	  ( $(call reset_x_bench,$(run),$(bench)) ) > /dev/null || true ; \
	  { echo "run $(run), $(bench)"; grep -E 'released|ID read|unknown|RESET X' \
	    $(RESET_X_OUT)/$(run)_$(bench).log; } >> $(RESET_X_OUT)/faults.txt ;)) true
	cat $(RESET_X_OUT)/faults.txt
	test $$(grep -c '^RESET X FAIL' $(RESET_X_OUT)/faults.txt) -eq \
	  $(words $(foreach run,$(RESET_X_FAULT_RUNS),$(RESET_X_FAULTS)))

# antenna rules across the tile boundary
# Sign-off reads each tile through its abstract, and the kit's deck takes a driver that only a
# higher metal joins as a diode. A run-time copy of the deck counts only diodes over 0.16 um2, so
# a top net that reaches a tile's gate without a diode of its own shows. The copy is never kept.
# The deck takes a relative report path from the GDS's folder, and ends with 0 when it cannot
# write the report, so the paths are absolute and the report's absence fails the summary.
ANTENNA_OUT := build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(RELEASE_TOP)/final.gds

.PHONY: top-antenna-strict
top-antenna-strict: $(ANTENNA_OUT)/summary.txt
$(ANTENNA_OUT)/summary.txt: $(ANTENNA_GDS) scripts/antenna_report.py
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	rm -f $(ANTENNA_OUT)/tof3_top.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=tof3_top \
	  -rd report=$(abspath $(ANTENNA_OUT))/tof3_top.lyrdb -rd threads=4 > $(ANTENNA_OUT)/klayout.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/klayout.log; exit 1; }
	python3 scripts/antenna_report.py $(ANTENNA_OUT)/tof3_top.lyrdb | tee $@.new
	mv $@.new $@

# scan capture through the clock gates
# The same settings as the scan shift pick the level and the netlist. Every clock gate's
# enable is held at 0 and then at 1 over one capture pulse, and the unload must differ from
# the fault-free one. The lane memories' read registers are masked, because the SRAM models
# give no read data of the chip's in capture. capture-check-patched runs a copy in which every
# gate's SCE comes from scan_en alone, and capture-check-faults a copy in which every SCE is
# tied high, where no fault may be seen. At the top each written-flag group also gets a
# directed pattern that updates one of its flags.
.PHONY: capture-check capture-check-patched capture-check-faults capture-check-directed-fault
CAPTURE_PATTERNS ?= 64
CAPTURE_ALONE ?= 8
CAPTURE_GATES ?=
# The top's capture run took 467 s on an idle machine and ran past 900 s beside a release
# build and a CI run, so it gets twice the other checks' limit.
CAPTURE_TIMEOUT ?= 1800
CAPTURE_DIRECTED_OFFSET ?= 0
ifeq ($(SCAN_LEVEL),top)
CAPTURE_MASK ?= *u_lane_mem.bank_q* *u_lane_mem.table_q*
CAPTURE_SCOPE ?= dut.u_top
CAPTURE_DIRECTED ?= u_xing_ctrl.g_flag_group[*].u_flag_gate.u_cell
else
CAPTURE_MASK ?=
CAPTURE_SCOPE ?= dut.u_tile
CAPTURE_DIRECTED ?=
endif
CAPTURE_OUT = $(CHECKS_OUT)/capture_$(SCAN_LEVEL)_$(basename $(notdir $(SCAN_NETLIST)))

# $(call capture_macros,FOLDER) and $(call capture_models,FOLDER): the macros as copies in FOLDER
capture_module = $(firstword $(subst =, ,$(1)))
capture_macros = $(foreach macro,$(SCAN_MACROS),$(call capture_module,$(macro))=$(1)/$(call capture_module,$(macro)).v)
capture_models = $(filter-out $(foreach macro,$(SCAN_MACROS),$(lastword $(subst =, ,$(macro)))),$(SCAN_MODELS)) \
  $(foreach macro,$(SCAN_MACROS),$(1)/$(call capture_module,$(macro)).v)

# $(call capture_copy,FOLDER,OPTIONS): the netlist and its macros through capture_patch.py
define capture_copy
mkdir -p $(1)
python3 scripts/capture_patch.py $(SCAN_NETLIST) --top $(SCAN_TOP) $(2) --output $(1)/$(SCAN_TOP).v | tee $(1)/patch.txt
$(foreach macro,$(SCAN_MACROS),python3 scripts/capture_patch.py $(lastword $(subst =, ,$(macro))) \
  --top $(call capture_module,$(macro)) $(2) --output $(1)/$(call capture_module,$(macro)).v | tee -a $(1)/patch.txt ;) true
endef

# $(call capture_run,FOLDER,NETLIST,MACROS,MODELS)
# The simulation's own exit is not trusted alone: the summary must be in the log.
define capture_run
mkdir -p $(1)
rm -f $(1)/capture.log $(1)/summary.txt
python3 scripts/capture_faults.py $(2) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) --report $(SCAN_REPORT) \
  $(foreach macro,$(3),--macro $(macro)) $(foreach pattern,$(CAPTURE_MASK),--mask '$(pattern)') \
  $(foreach pattern,$(CAPTURE_GATES),--gates '$(pattern)') --scope $(CAPTURE_SCOPE) \
  --patterns $(CAPTURE_PATTERNS) --alone $(CAPTURE_ALONE) \
  $(foreach pattern,$(CAPTURE_DIRECTED),--directed '$(pattern)') --directed-offset $(CAPTURE_DIRECTED_OFFSET) \
  --include $(1)/capture_faults.svh --map $(1)/chains.txt > $(1)/gates.txt
printf '%s\n' +incdir+$(1) $(CHECK_CELLS) $(4) $(2) $(SCAN_WRAPPER) tests/capture_tb.sv > $(1)/capture.f
start=$$(date +%s); ( timeout $(CAPTURE_TIMEOUT) $(call simulate_models,$(1)/capture.f,capture_tb,1,$(1)/capture.log) ) \
  > /dev/null || true; echo "simulation: $$(( $$(date +%s) - start )) s" > $(1)/time.txt
grep -E '^(chain [0-9]+:|patterns|masked|unknown|unseen|disagree|directed|gates|faults|CAPTURE CHECK)' $(1)/capture.log \
  > $(1)/summary.txt || true
cat $(1)/time.txt $(1)/summary.txt
grep -q '^CAPTURE CHECK' $(1)/summary.txt || { echo "capture check: no summary in $(1)/capture.log"; \
  tail -5 $(1)/capture.log; exit 1; }
endef

# Unseen faults pass only when each is on the level's list, with its reason. The list says
# nothing of the directed patterns, so every one of them must be on target as well.
CAPTURE_ACCEPTED ?= tests/capture_accepted_$(SCAN_LEVEL).txt
capture-check: $(SCAN_STAGE)
	$(call capture_run,$(CAPTURE_OUT),$(SCAN_NETLIST),$(SCAN_MACROS),$(SCAN_MODELS))
	python3 scripts/capture_accept.py $(CAPTURE_OUT)/summary.txt $(CAPTURE_ACCEPTED) | tee $(CAPTURE_OUT)/accepted.txt
	grep -qE '^directed patterns ([0-9]+), on target \1, off target 0$$' $(CAPTURE_OUT)/summary.txt \
	  || { echo "capture check: directed patterns off target or not run"; exit 1; }

capture-check-patched: $(SCAN_STAGE)
	$(call capture_copy,$(CAPTURE_OUT)_patched,)
	$(call capture_run,$(CAPTURE_OUT)_patched,$(CAPTURE_OUT)_patched/$(SCAN_TOP).v,$(call \
	  capture_macros,$(CAPTURE_OUT)_patched),$(call capture_models,$(CAPTURE_OUT)_patched))
	grep -q '^CAPTURE CHECK PASS' $(CAPTURE_OUT)_patched/summary.txt

# Every gate open through SCE must leave every fault unseen, and the check must say so.
capture-check-faults: $(SCAN_STAGE)
	$(call capture_copy,$(CAPTURE_OUT)_open,--open)
	$(call capture_run,$(CAPTURE_OUT)_open,$(CAPTURE_OUT)_open/$(SCAN_TOP).v,$(call \
	  capture_macros,$(CAPTURE_OUT)_open),$(call capture_models,$(CAPTURE_OUT)_open))
	faults=$$(sed -n 's/^gates [0-9]*, faults \([0-9]*\),.*/\1/p' $(CAPTURE_OUT)_open/summary.txt); \
	  through=$$(grep -c '^unseen: .*gate open through SCE in every pattern' $(CAPTURE_OUT)_open/summary.txt); \
	  echo "capture check on SCE tied high: $$through of $$faults faults unseen through SCE"; \
	  grep -q "^CAPTURE CHECK FAIL ($$faults unseen, 0 disagree, 0 stray)" $(CAPTURE_OUT)_open/summary.txt && \
	  test "$$through" -eq "$$faults"

# Directed patterns aimed one group off must each be reported off target. The run takes only
# the flag-group gates and four random patterns, which is enough to show the failure.
capture-check-directed-fault: CAPTURE_DIRECTED_OFFSET = 1
capture-check-directed-fault: CAPTURE_GATES = u_xing_ctrl.g_flag_group*.u_flag_gate.u_cell
capture-check-directed-fault: CAPTURE_PATTERNS = 4
capture-check-directed-fault: CAPTURE_ALONE = 0
capture-check-directed-fault: $(SCAN_STAGE)
	test -n '$(CAPTURE_DIRECTED)' || { echo "capture check: no directed patterns at level $(SCAN_LEVEL)"; exit 1; }
	$(call capture_run,$(CAPTURE_OUT)_directed_off,$(SCAN_NETLIST),$(SCAN_MACROS),$(SCAN_MODELS))
	directed=$$(sed -n 's/^directed patterns \([0-9]*\), .*/\1/p' $(CAPTURE_OUT)_directed_off/summary.txt); \
	  closed=$$(grep -c '^directed [0-9]*: .*, enable 0, flags changed 0, other flag gates open 1, stuck at 0 unseen, OFF TARGET$$' \
	    $(CAPTURE_OUT)_directed_off/summary.txt); \
	  echo "capture check with the directed patterns one group off: $$closed of $$directed patterns leave their gate closed"; \
	  test "$$directed" -gt 0 && test "$$closed" -eq "$$directed" && \
	  grep -q "^directed patterns $$directed, on target 0, off target $$directed$$" $(CAPTURE_OUT)_directed_off/summary.txt && \
	  grep -q "^CAPTURE CHECK FAIL (.*), $$directed directed patterns off target$$" $(CAPTURE_OUT)_directed_off/summary.txt
