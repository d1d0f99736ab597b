# SRAM capture gates stuck at 0 and 1 on the final top netlist, seen through the self-test at
# the macro's pins. Outputs go to build/checks/sram_gates.

SRAM_GATES_OUT := $(CHECKS_OUT)/sram_gates
SRAM_GATES_FAULT_OUT := $(CHECKS_OUT)/sram_gates_fault
SRAM_GATES_SEEDS := 1 2 3
SRAM_GATES_JOBS := 3
SRAM_GATES_CORES := 0-2
SRAM_GATES_SECONDS := 600
SRAM_GATES_TIMEOUT := 1800
SRAM_GATES_ACCEPTED := tests/capture_accepted_top.txt
SRAM_GATES_FILES = rtl/tof_pkg.sv tb/tof_ref_pkg.sv $(CHECK_CELLS) $(CHECK_SRAMS) build/tof3_tile/final.v \
  $(RELEASE_TOP)/final.v tests/unit/reg_host.sv tests/sram_gates_tb.sv

# The bench numbers the gates 0 to 5, bank of lane 0 to 2, then table of lane 0 to 2.
SRAM_GATES := bank0 bank1 bank2 table0 table1 table2
SRAM_GATES_FAULTS := $(foreach gate,$(SRAM_GATES),$(gate)_0 $(gate)_1)
SRAM_GATE_bank0 := 0
SRAM_GATE_bank1 := 1
SRAM_GATE_bank2 := 2
SRAM_GATE_table0 := 3
SRAM_GATE_table1 := 4
SRAM_GATE_table2 := 5

# $(call sram_gates_rows,FOLDER,RUNS): a run is NAME:PLUSARG:PLUSARG..., one row and one name a line
define sram_gates_rows
rm -rf $(1)
mkdir -p $(1)
ls $(SRAM_GATES_FILES) > /dev/null
printf '%s\n' $(SRAM_GATES_FILES) > $(1)/files.f
printf '%s\n' $(foreach run,$(2),$(firstword $(subst :, ,$(run)))) > $(1)/names.txt
printf '%s\n' $(foreach run,$(2),'$(subst :, ,$(wordlist 2,99,$(subst :, ,$(run)))) +trace=$(abspath $(1))/$(firstword \
  $(subst :, ,$(run))).trace') > $(1)/rows.txt
endef

# $(call sram_gates_simulate,FOLDER): every row from one file list; run N's log is renamed after its name
define sram_gates_simulate
start=$$(date +%s); taskset -c $(SRAM_GATES_CORES) timeout $(SRAM_GATES_TIMEOUT) $(call simulate_models_rows,$(1)/files.f,sram_gates_tb,tof3_top,$(1)/rows.txt,$(1),$(SRAM_GATES_JOBS),$(SRAM_GATES_SECONDS),$(1)/simulation.log); \
  echo "simulation of $$(wc -l < $(1)/rows.txt) runs: $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt
n=0; while read -r name; do mv $(1)/$$n.log $(1)/$$name.log; n=$$((n + 1)); done < $(1)/names.txt
for log in $$(sed 's/$$/.log/' $(1)/names.txt); do echo "$${log%.log}:"; grep -E \
  '^(case|power-up|self-test|table of|witness|verdict|trace:|register port)' $(1)/$$log | sed 's/^/  /' || true; done \
  > $(1)/runs.txt
endef

# $(call sram_gates_judge,FOLDER,FAULTS): one summary line a fault, over every seed.
# A stuck-at-0 fault is seen when each seed's self-test names exactly its lane and SRAM, a
# stuck-at-1 fault is equal when each seed's trace equals the fault-free trace of that seed,
# and neither counts without the witness that the force acted.
define sram_gates_judge
set -u; out=$(1); summary=$$out/summary.txt; : > $$summary; \
clean=pass; for seed in $(SRAM_GATES_SEEDS); do log=$$out/clean_s$$seed.log; \
  grep -q '^SRAM GATES RUN END' $$log && grep -q '^verdict: pass' $$log || clean=FAIL; done; \
echo "fault-free $$clean $$out seeds $(SRAM_GATES_SEEDS)" >> $$summary; \
for fault in $(2); do \
  short=$${fault%_*}; value=$${fault##*_}; kind=$${short%[0-9]}; lane=$${short#$$kind}; \
  gate="g_lane[$$lane].u_lane_mem.u_$${kind}_q_gate.u_cell"; \
  word=$$([ $$value = 0 ] && echo seen || echo equal); notes=; \
  for seed in $(SRAM_GATES_SEEDS); do log=$$out/$${fault}_s$$seed.log; \
    if ! grep -q '^SRAM GATES RUN END' $$log 2>/dev/null; then word=error; notes="$$notes; seed $$seed: run did not end"; continue; fi; \
    if ! grep -q '^witness: ' $$log; then [ $$word = error ] || word=$$([ $$value = 0 ] && echo unseen || echo unforced); \
      notes="$$notes; seed $$seed: $$(grep -m1 '^witness' $$log || echo no witness line), $$(grep -m1 '^verdict' $$log)"; \
      continue; fi; \
    if [ $$value = 0 ]; then \
      grep -q '^verdict: seen' $$log || { [ $$word = error ] || word=unseen; notes="$$notes; seed $$seed: $$(grep -m1 '^verdict' $$log)"; }; \
    elif ! grep -q '^verdict: traced' $$log; then word=error; notes="$$notes; seed $$seed: $$(grep -m1 '^verdict' $$log)"; \
    elif [ ! -s $$out/$${fault}_s$$seed.trace ] || [ ! -s $$out/clean_s$$seed.trace ]; then word=error; notes="$$notes; seed $$seed: no trace"; \
    elif ! cmp -s $$out/$${fault}_s$$seed.trace $$out/clean_s$$seed.trace; then \
      case $$word in error|unforced) ;; *) word=differs;; esac; \
      notes="$$notes; seed $$seed: first difference $$(diff $$out/clean_s$$seed.trace $$out/$${fault}_s$$seed.trace | sed -n '2p;4p' | tr '\n' ' ')"; \
    fi; \
  done; \
  echo "$$gate $$value $$word $$out seeds $(SRAM_GATES_SEEDS)$$notes" >> $$summary; \
done
endef

# The row batch's copy-back, on which the traces above rely: two rows of a small bench, run
# into FOLDER, each writing its file into WRITTEN; the check passes when both rows ended and
# both files landed in FOLDER.
# $(call sram_rows_copy,FOLDER,WRITTEN)
define sram_rows_copy
printf '%s\n' tests/rows_copy_tb.sv > $(1)/files.f; \
printf '+out=%s\n' $(2)/row0.txt $(2)/row1.txt > $(1)/rows.txt; \
$(call simulate_models_rows,$(1)/files.f,rows_copy_tb,rows_copy_dut,$(1)/rows.txt,$(1),2,120,$(1)/simulation.log); \
for n in 0 1; do grep -q '^ROWS COPY RUN END' $(1)/$$n.log || { echo "$(1): row $$n did not end"; exit 1; }; \
  [ -s $(1)/row$$n.txt ] || { echo "$(1): row $$n's file did not land"; exit 1; }; done; \
echo "$(1): both rows' files landed"
endef

ROWS_COPY_OUT := $(CHECKS_OUT)/rows_copy
ROWS_COPY_FAULT_OUT := $(CHECKS_OUT)/rows_copy_fault

# The copy-back into a folder below build/ and into one reached through a link from build/
# to a new folder outside the checkout. From a clean checkout, where build/ is a folder, the
# first is below the working folder and the second outside it; where build/ is itself such a
# link, both are outside it.
.PHONY: sram-rows-copy sram-rows-copy-fault
sram-rows-copy:
	rm -rf $(ROWS_COPY_OUT)
	mkdir -p $(ROWS_COPY_OUT)/below
	outside=$$(mktemp -d /tmp/rows_copy.XXXXXX) && ln -s $$outside $(ROWS_COPY_OUT)/linked
	$(call sram_rows_copy,$(ROWS_COPY_OUT)/below,$(abspath $(ROWS_COPY_OUT))/below)
	$(call sram_rows_copy,$(ROWS_COPY_OUT)/linked,$(abspath $(ROWS_COPY_OUT))/linked)
	rm -rf "$$(realpath $(ROWS_COPY_OUT)/linked)" $(ROWS_COPY_OUT)/linked

# The same check on rows that write their files into another folder, which must find them
# missing.
sram-rows-copy-fault:
	rm -rf $(ROWS_COPY_FAULT_OUT)
	mkdir -p $(ROWS_COPY_FAULT_OUT)/run $(ROWS_COPY_FAULT_OUT)/elsewhere
	( $(call sram_rows_copy,$(ROWS_COPY_FAULT_OUT)/run,$(abspath $(ROWS_COPY_FAULT_OUT))/elsewhere) ) \
	  > $(ROWS_COPY_FAULT_OUT)/check.txt 2>&1 && { cat $(ROWS_COPY_FAULT_OUT)/check.txt; \
	  echo "sram-rows-copy-fault: files written elsewhere were taken as landed"; exit 1; } || true
	cat $(ROWS_COPY_FAULT_OUT)/check.txt
	grep -qx "$(ROWS_COPY_FAULT_OUT)/run: row 0's file did not land" $(ROWS_COPY_FAULT_OUT)/check.txt
	echo "sram-rows-copy-fault: the check found the files missing, as it must"

# Faults that end neither seen nor equal pass only when the accepted list names this run for them.
.PHONY: sram-gates sram-gates-fault
sram-gates:
	$(call sram_gates_rows,$(SRAM_GATES_OUT),$(foreach seed,$(SRAM_GATES_SEEDS),clean_s$(seed):+seed=$(seed) \
	  $(foreach fault,$(SRAM_GATES_FAULTS),$(fault)_s$(seed):+seed=$(seed):+gate=$(SRAM_GATE_$(firstword \
	  $(subst _, ,$(fault)))):+stuck=$(lastword $(subst _, ,$(fault))))))
	$(call sram_gates_simulate,$(SRAM_GATES_OUT))
	$(call sram_gates_judge,$(SRAM_GATES_OUT),$(SRAM_GATES_FAULTS))
	status=0; python3 scripts/capture_accept.py --run $(SRAM_GATES_OUT)/summary.txt $(SRAM_GATES_ACCEPTED) \
	  > $(SRAM_GATES_OUT)/accepted.txt || status=$$?; \
	  grep -q '^fault-free pass' $(SRAM_GATES_OUT)/summary.txt || status=1; \
	  seen=$$(grep -c ' 0 seen ' $(SRAM_GATES_OUT)/summary.txt || true); equal=$$(grep -c ' 1 equal ' $(SRAM_GATES_OUT)/summary.txt || true); \
	  echo "SRAM GATES $$([ $$status = 0 ] && echo PASS || echo FAIL) ($$seen seen, $$equal equal of $(words $(SRAM_GATES_FAULTS)) faults)" \
	  >> $(SRAM_GATES_OUT)/summary.txt; \
	  cat $(SRAM_GATES_OUT)/time.txt $(SRAM_GATES_OUT)/summary.txt $(SRAM_GATES_OUT)/accepted.txt; exit $$status

# The same checker on two runs whose force misses: bank 1 stuck at 0 with no force, where the
# self-test passes, and bank 1 stuck at 1 with the force put on the table gate of that lane.
# The first must be reported unseen and the second unforced, and the checker must fail. Then a
# copy of the bench with one force path cut short (a cell that does not exist) must not build.
sram-gates-fault:
	$(call sram_gates_rows,$(SRAM_GATES_FAULT_OUT),$(foreach seed,$(SRAM_GATES_SEEDS),clean_s$(seed):+seed=$(seed) \
	  bank1_0_s$(seed):+seed=$(seed):+gate=1:+stuck=0:+force_at=none bank1_1_s$(seed):+seed=$(seed):+gate=1:+stuck=1:+force_at=4))
	$(call sram_gates_simulate,$(SRAM_GATES_FAULT_OUT))
	$(call sram_gates_judge,$(SRAM_GATES_FAULT_OUT),bank1_0 bank1_1)
	status=0; python3 scripts/capture_accept.py --run $(SRAM_GATES_FAULT_OUT)/summary.txt $(SRAM_GATES_ACCEPTED) \
	  > $(SRAM_GATES_FAULT_OUT)/accepted.txt || status=$$?; \
	  cat $(SRAM_GATES_FAULT_OUT)/time.txt $(SRAM_GATES_FAULT_OUT)/summary.txt $(SRAM_GATES_FAULT_OUT)/accepted.txt; \
	  grep -q '^g_lane\[1\]\.u_lane_mem\.u_bank_q_gate\.u_cell 0 unseen ' $(SRAM_GATES_FAULT_OUT)/summary.txt \
	  && grep -q '^g_lane\[1\]\.u_lane_mem\.u_bank_q_gate\.u_cell 1 unforced ' $(SRAM_GATES_FAULT_OUT)/summary.txt \
	  && [ $$status -ne 0 ] && echo "sram-gates-fault: the checker failed, as it must"
	mkdir -p $(SRAM_GATES_FAULT_OUT)/misnamed
	sed '0,/u_bank_q_gate\.u_cell \.delayed_GATE/s//u_bank_q_gate.u_cel .delayed_GATE/' tests/sram_gates_tb.sv \
	  > $(SRAM_GATES_FAULT_OUT)/misnamed/sram_gates_tb.sv
	! cmp -s tests/sram_gates_tb.sv $(SRAM_GATES_FAULT_OUT)/misnamed/sram_gates_tb.sv
	sed 's#^tests/sram_gates_tb.sv$$#$(SRAM_GATES_FAULT_OUT)/misnamed/sram_gates_tb.sv#' $(SRAM_GATES_FAULT_OUT)/files.f \
	  > $(SRAM_GATES_FAULT_OUT)/misnamed/files.f
	echo '+seed=1 +gate=0 +stuck=1' > $(SRAM_GATES_FAULT_OUT)/misnamed/rows.txt
	( taskset -c $(SRAM_GATES_CORES) timeout $(SRAM_GATES_TIMEOUT) $(call simulate_models_rows,$(SRAM_GATES_FAULT_OUT)/misnamed/files.f,sram_gates_tb,tof3_top,$(SRAM_GATES_FAULT_OUT)/misnamed/rows.txt,$(SRAM_GATES_FAULT_OUT)/misnamed,1,$(SRAM_GATES_SECONDS),$(SRAM_GATES_FAULT_OUT)/misnamed/simulation.log) ) \
	  > /dev/null 2>&1 && { echo "sram-gates-fault: a bench with a misnamed force path simulated"; exit 1; } || true
	grep -m 2 -i error $(SRAM_GATES_FAULT_OUT)/misnamed/simulation.log $(SRAM_GATES_FAULT_OUT)/misnamed/rows.out/rows/0/stderr || true
	echo "sram-gates-fault: the bench with a misnamed force path did not build, as it must"
