# Bounded equivalence of the clock-gated registers against release 2.2. Outputs go to build/formal.

FORMAL_OUT := build/formal
FORMAL_RELEASE := f188a4c
FORMAL_MODULES := lane_mem reduce xing_ctrl
# changed since release 2.2 outside the lane and read by none of its comparisons; the bridge's
# and the register file's guarantees to the lanes are proved in formal-gates-consumer
FORMAL_UNIT_CHANGES := reg_bridge reg_file
# changed only in the lines that carry port_phase from xing_ctrl to the lanes
FORMAL_WIRING_CHANGES := tof3_top
FORMAL_TIMEOUT := 1900

.PHONY: formal-gates formal-gates-strict formal-gates-fault formal-gates-prove formal-gates-settled formal-reference

# A task passes only when sby writes PASS to its status file, so an error, a
# timeout or an unknown result fails the target.
# $(call formal_run,SBY,TASK)
formal_run = timeout $(FORMAL_TIMEOUT) sby -f tests/formal/$(1).sby -d $(FORMAL_OUT)/$(1)_$(2) $(2) \
  > $(FORMAL_OUT)/$(1)_$(2).log 2>&1 || true; \
  tail -4 $(FORMAL_OUT)/$(1)_$(2).log; \
  echo "$(1) $(2): $$(cat $(FORMAL_OUT)/$(1)_$(2)/status 2>/dev/null || echo 'no status')" >> $(FORMAL_OUT)/summary.txt

formal_expect = grep -q '^$(3)' $(FORMAL_OUT)/$(1)_$(2)/status

# release 2.2 sources, with the changed modules renamed
# The check covers only the modules listed, so any other RTL file changed since the
# release, except the units proved on their own, stops the run.
formal-reference:
	git cat-file -e '$(FORMAL_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "commit $(FORMAL_RELEASE) is not in the history"; exit 1; }
	changed="$$({ git diff --name-only $(FORMAL_RELEASE) -- rtl/; git ls-files --others --exclude-standard rtl/; } | sort | tr '\n' ' ')"; \
	expected="$$(printf 'rtl/%s.sv\n' $(FORMAL_MODULES) $(FORMAL_UNIT_CHANGES) $(FORMAL_WIRING_CHANGES) | sort | tr '\n' ' ')"; \
	[ "$$changed" = "$$expected" ] || { echo "RTL changed since $(FORMAL_RELEASE): $$changed"; exit 1; }
	rm -rf $(FORMAL_OUT)/reference
	mkdir -p $(FORMAL_OUT)/reference
	for name in $(FORMAL_WIRING_CHANGES); do \
	  git show $(FORMAL_RELEASE):rtl/$$name.sv > $(FORMAL_OUT)/reference/$$name.sv; \
	  grep -vw port_phase rtl/$$name.sv | cmp -s - $(FORMAL_OUT)/reference/$$name.sv \
	    || { echo "rtl/$$name.sv changed since $(FORMAL_RELEASE) in more than port_phase"; exit 1; }; \
	done
	for name in $(FORMAL_MODULES); do \
	  git show $(FORMAL_RELEASE):rtl/$$name.sv > $(FORMAL_OUT)/reference/$$name.sv; \
	  sed -E "s/^module $$name\b/module $${name}_r22/" $(FORMAL_OUT)/reference/$$name.sv > $(FORMAL_OUT)/reference/$${name}_r22.sv; \
	  grep -q "^module $${name}_r22\b" $(FORMAL_OUT)/reference/$${name}_r22.sv; \
	done

# The checks that release 2.3 passes: the core bounded and proved by k-induction, the lane
# memory from a settled power-up state, and the core's fault copy, which must fail.
formal-gates: formal-reference
	rm -f $(FORMAL_OUT)/summary.txt
	$(call formal_run,core,bmc)
	$(call formal_run,core,prove)
	$(call formal_run,lane_mem,settled)
	cat $(FORMAL_OUT)/summary.txt
	$(call formal_expect,core,bmc,PASS)
	$(call formal_expect,core,prove,PASS)
	$(call formal_expect,lane_mem,settled,PASS)
	$(MAKE) formal-gates-fault

# The lane memory from any power-up state fails at the first edge: release 2.2's capture
# registers follow the SRAM's output from the first clock, release 2.3's keep their own
# power-up value until the first read, and tbl_rdata and the mismatch flags show it. Both
# values are power-up contents that the register file and the self-test never take before a
# read, which formal-gates-consumer proves at the lane's consumers on the RTL. Kept as a
# listed miss, since it compares in every cycle.
formal-gates-strict: formal-reference
	rm -f $(FORMAL_OUT)/summary.txt
	$(call formal_run,lane_mem,bmc)
	cat $(FORMAL_OUT)/summary.txt
	$(call formal_expect,lane_mem,bmc,PASS)

# k-induction of the core, with the register correspondence as invariants
formal-gates-prove: formal-reference
	rm -f $(FORMAL_OUT)/summary.txt
	$(call formal_run,core,prove)
	cat $(FORMAL_OUT)/summary.txt
	$(call formal_expect,core,prove,PASS)

# Lane memory from a power-up state in which each capture register already holds its
# SRAM's output, with any read data. This narrower check looks past the power-up
# difference of tbl_rdata and bank_mismatch, and reaches 20 steps in the time limit.
formal-gates-settled: formal-reference
	rm -f $(FORMAL_OUT)/summary.txt
	$(call formal_run,lane_mem,settled)
	cat $(FORMAL_OUT)/summary.txt
	$(call formal_expect,lane_mem,settled,PASS)

# The same check of the core against a copy whose result register loads one stage
# late, which must fail.
formal-gates-fault: formal-reference
	rm -rf $(FORMAL_OUT)/fault $(FORMAL_OUT)/summary.txt
	mkdir -p $(FORMAL_OUT)/fault
	cp rtl/xing_ctrl.sv $(FORMAL_OUT)/fault/xing_ctrl.sv
	sed 's/\.enable     (best_valid),/.enable     (result_valid),/' rtl/reduce.sv > $(FORMAL_OUT)/fault/reduce.sv
	! cmp -s rtl/reduce.sv $(FORMAL_OUT)/fault/reduce.sv
	$(call formal_run,core,fault)
	cat $(FORMAL_OUT)/summary.txt
	$(call formal_expect,core,fault,FAIL)

# Lane memory at its consumers, from any power-up state, with the units' guarantees that it
# assumes. Summary lines read "<sby> <task>: <status> (proof|bounded N steps)".
CONSUMER_OUT := $(FORMAL_OUT)/consumer
CONSUMER_SUMMARY := $(FORMAL_OUT)/consumer_summary.txt
CONSUMER_FAULT_SUMMARY := $(FORMAL_OUT)/consumer_fault_summary.txt
CONSUMER_UNITS := xing regfile bridge bridge_answer
CONSUMER_PROOFS := consumer stuck1 stuck1_consumer stuck1_bank_consumer stuck1_table_consumer

.PHONY: formal-gates-consumer formal-gates-consumer-fault formal-consumer-copies

# $(call consumer_run,SBY,TASK,SUMMARY)
consumer_run = rm -rf $(CONSUMER_OUT)/$(1)_$(2); \
  timeout $(FORMAL_TIMEOUT) sby -f tests/formal/$(1).sby -d $(CONSUMER_OUT)/$(1)_$(2) $(2) \
  > $(CONSUMER_OUT)/$(1)_$(2).log 2>&1 || true; \
  tail -n 3 $(CONSUMER_OUT)/$(1)_$(2).log; \
  status="$$(cut -d' ' -f1 $(CONSUMER_OUT)/$(1)_$(2)/status 2>/dev/null || echo 'no status')"; \
  if grep -q '^mode bmc' $(CONSUMER_OUT)/$(1)_$(2)/config.sby 2>/dev/null; then \
    kind="bounded $$(awk '$$1 == "depth" {print $$2}' $(CONSUMER_OUT)/$(1)_$(2)/config.sby) steps"; \
  else kind=proof; fi; \
  echo "$(1) $(2): $$status ($$kind)" >> $(3)

consumer_expect = grep -qx '$(1) $(2): $(3)' $(CONSUMER_SUMMARY)

# Copies made at run time: lanes with both capture enables tied high or one of them, with the
# table capture skipped after register-port reads, with the table capture skipped while
# the self-test holds the select, and with the scrubbed word written back uncorrected, a bridge
# that accepts a request without seeing the core idle, a bridge that reloads its read data at
# every completion, a bridge that copies the request's fields at every cfg_clk edge of a
# request, a crossing control whose port_phase comes one cycle late, a register file that
# loads its staged command in every cycle, and the consumer's own copy of release 2.2's lane.
# Each sed must change exactly the lines it names.
formal-consumer-copies: formal-reference
	mkdir -p $(CONSUMER_OUT)
	sed -E -e 's/^module lane_mem\b/module lane_mem_stuck/' \
	  -e 's/\.enable     \((bank|table)_dout_new\),/.enable     (1'"'"'b1),/' \
	  rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_stuck.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_stuck.sv | grep -c '^>')" = 3 ]
	[ "$$(grep -c "\.enable     (1'b1)," $(CONSUMER_OUT)/lane_mem_stuck.sv)" = 2 ]
	sed -E -e 's/^module lane_mem\b/module lane_mem_stuck_bank/' \
	  -e 's/\.enable     \(bank_dout_new\),/.enable     (1'"'"'b1),/' \
	  rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_stuck_bank.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_stuck_bank.sv | grep -c '^>')" = 2 ]
	grep -q "^    .enable     (1'b1),$$" $(CONSUMER_OUT)/lane_mem_stuck_bank.sv
	sed -E -e 's/^module lane_mem\b/module lane_mem_stuck_table/' \
	  -e 's/\.enable     \(table_dout_new\),/.enable     (1'"'"'b1),/' \
	  rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_stuck_table.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_stuck_table.sv | grep -c '^>')" = 2 ]
	grep -q "^    .enable     (1'b1),$$" $(CONSUMER_OUT)/lane_mem_stuck_table.sv
	cp $(FORMAL_OUT)/reference/lane_mem_r22.sv $(CONSUMER_OUT)/lane_mem_r22.sv
	sed -E -e 's/^module lane_mem\b/module lane_mem_late/' \
	  -e 's/\.enable     \(table_dout_new\),/.enable     (table_dout_new \& ~table_access[2]),/' \
	  rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_late.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_late.sv | grep -c '^>')" = 2 ]
	grep -q 'table_dout_new & ~table_access\[2\]' $(CONSUMER_OUT)/lane_mem_late.sv
	sed -E -e 's/^module lane_mem\b/module lane_mem_stale/' \
	  -e 's/\.enable     \(table_dout_new\),/.enable     (table_dout_new \& ~test_select),/' \
	  rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_stale.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_stale.sv | grep -c '^>')" = 2 ]
	grep -q 'table_dout_new & ~test_select' $(CONSUMER_OUT)/lane_mem_stale.sv
	sed -e 's/assign accept = req_pin & ~request & ~reg_ack & idle_seen & core_ready;/assign accept = req_pin \& ~request \& ~reg_ack \& core_ready;/' \
	  rtl/reg_bridge.sv > $(CONSUMER_OUT)/reg_bridge_early.sv
	[ "$$(diff rtl/reg_bridge.sv $(CONSUMER_OUT)/reg_bridge_early.sv | grep -c '^>')" = 1 ]
	grep -q 'assign accept = req_pin & ~request & ~reg_ack & core_ready;' $(CONSUMER_OUT)/reg_bridge_early.sv
	sed -e 's/^    if (core_done \&\& !answered) begin$$/    if (core_done) begin/' \
	  rtl/reg_bridge.sv > $(CONSUMER_OUT)/reg_bridge_reload.sv
	[ "$$(diff rtl/reg_bridge.sv $(CONSUMER_OUT)/reg_bridge_reload.sv | grep -c '^>')" = 1 ]
	grep -qx '    if (core_done) begin' $(CONSUMER_OUT)/reg_bridge_reload.sv
	sed -e 's/^    if (accept) begin$$/    if (req_pin) begin/' rtl/reg_bridge.sv > $(CONSUMER_OUT)/reg_bridge_follow.sv
	[ "$$(diff rtl/reg_bridge.sv $(CONSUMER_OUT)/reg_bridge_follow.sv | grep -c '^>')" = 1 ]
	grep -qx '    if (req_pin) begin' $(CONSUMER_OUT)/reg_bridge_follow.sv
	sed -E 's/^(    port_phase <= cl_phase_now == 2.d)1;$$/\12;/' rtl/xing_ctrl.sv > $(CONSUMER_OUT)/xing_ctrl_late.sv
	[ "$$(diff rtl/xing_ctrl.sv $(CONSUMER_OUT)/xing_ctrl_late.sv | grep -c '^>')" = 1 ]
	grep -qx "    port_phase <= cl_phase_now == 2'd2;" $(CONSUMER_OUT)/xing_ctrl_late.sv
	sed -e 's/^    \.enable     (table_start),$$/    .enable     (1'"'"'b1),/' rtl/reg_file.sv > $(CONSUMER_OUT)/reg_file_unstaged.sv
	[ "$$(diff rtl/reg_file.sv $(CONSUMER_OUT)/reg_file_unstaged.sv | grep -c '^>')" = 1 ]
	grep -qx "    .enable     (1'b1)," $(CONSUMER_OUT)/reg_file_unstaged.sv
	sed -e 's/^\(  assign table_write_code = .*\) : table_corrected;$$/\1 : table_q;/' \
	  -e 's/^module lane_mem\b/module lane_mem_uncorrected/' rtl/lane_mem.sv > $(CONSUMER_OUT)/lane_mem_uncorrected.sv
	[ "$$(diff rtl/lane_mem.sv $(CONSUMER_OUT)/lane_mem_uncorrected.sv | grep -c '^>')" = 2 ]
	grep -q '^  assign table_write_code = .* : table_q;$$' $(CONSUMER_OUT)/lane_mem_uncorrected.sv
	sed 's/\blane_mem_miter\./lane_consumer_miter./g' tests/formal/sram_model.sv > $(CONSUMER_OUT)/sram_model.sv
	[ "$$(grep -c 'lane_consumer_miter\.' $(CONSUMER_OUT)/sram_model.sv)" = 1 ]
	! grep -q 'lane_mem_miter\.' $(CONSUMER_OUT)/sram_model.sv

# The units' guarantees, then each lane proof. A proof that does not pass is followed by
# its bounded run, whose depth is recorded, and the target still fails.
formal-gates-consumer: formal-consumer-copies
	rm -f $(CONSUMER_SUMMARY)
	$(foreach task,$(CONSUMER_UNITS),$(call consumer_run,lane_consumer_units,$(task),$(CONSUMER_SUMMARY));)
	$(foreach task,$(CONSUMER_PROOFS),$(call consumer_run,lane_consumer,$(task),$(CONSUMER_SUMMARY)); \
	  $(call consumer_expect,lane_consumer,$(task),PASS (proof)) \
	    || { $(call consumer_run,lane_consumer,$(task)_bmc,$(CONSUMER_SUMMARY)); };)
	cat $(CONSUMER_SUMMARY)
	$(foreach task,$(CONSUMER_UNITS),$(call consumer_expect,lane_consumer_units,$(task),PASS (proof)) \
	  || { echo "lane_consumer_units $(task) is not proved"; exit 1; };)
	$(foreach task,$(CONSUMER_PROOFS),$(call consumer_expect,lane_consumer,$(task),PASS (proof)) \
	  || { echo "lane_consumer $(task) is not proved"; exit 1; };)

# Each fault copy must fail on the assertion at its own point: the lane that skips the capture
# after a register-port read at the qualified tbl_rdata comparison, the lane that skips it
# during the self-test at the table compare, the lane that writes back the uncorrected word
# at the table's data pin during a write, the bridge that accepts without seeing the
# core idle at its one-access guarantee, the bridge that reloads its read data at every
# completion at the read data's steadiness, with the register file answering only after a
# request, the bridge that copies the fields at every edge of a request at theirs, the late
# port_phase at the register port's slot, and the register file that does not hold its
# staged command at that guarantee. The self-test's runs hold bist_run high from the
# first cycle after reset, and the current lane under the same inputs must pass to the same
# depth, so the stale copy's failure comes from its fault.
formal-gates-consumer-fault: formal-consumer-copies
	rm -f $(CONSUMER_FAULT_SUMMARY)
	$(call consumer_run,lane_consumer_units,xing_fault,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer_units,regfile_fault,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer_units,bridge_fault,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer_units,bridge_answer_fault,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer_units,bridge_held_fault,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer,fault_read,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer,fault_writeback,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer,stale_control,$(CONSUMER_FAULT_SUMMARY))
	$(call consumer_run,lane_consumer,fault_stale,$(CONSUMER_FAULT_SUMMARY))
	cat $(CONSUMER_FAULT_SUMMARY)
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_units_xing_fault/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_units_xing_fault.log | grep -q 'access_in_port_phase'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_units_regfile_fault/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_units_regfile_fault.log | grep -q 'command_held'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_units_bridge_fault/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_units_bridge_fault.log | grep -q 'one_access'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_units_bridge_answer_fault/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_units_bridge_answer_fault.log | grep -q 'u_answer_steady\.steady'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_units_bridge_held_fault/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_units_bridge_held_fault.log | grep -q 'u_held_steady\.steady'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_fault_read/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_fault_read.log | grep -q 'tbl_rdata_at_read'
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_fault_writeback/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_fault_writeback.log | grep -q 'table_din_equal'
	grep -qx 'lane_consumer stale_control: PASS (bounded 560 steps)' $(CONSUMER_FAULT_SUMMARY)
	grep -q '^FAIL' $(CONSUMER_OUT)/lane_consumer_fault_stale/status
	grep 'failed assertion' $(CONSUMER_OUT)/lane_consumer_fault_stale.log | grep -q 'table_mismatch_equal'
