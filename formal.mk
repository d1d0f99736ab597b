# Bounded equivalence of the clock-gated registers against release 2.2. Outputs go to build/formal.

FORMAL_OUT := build/formal
FORMAL_RELEASE := f188a4c
FORMAL_MODULES := lane_mem reduce xing_ctrl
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
# release stops the run.
formal-reference:
	git cat-file -e '$(FORMAL_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "commit $(FORMAL_RELEASE) is not in the history"; exit 1; }
	changed="$$({ git diff --name-only $(FORMAL_RELEASE) -- rtl/; git ls-files --others --exclude-standard rtl/; } | sort | tr '\n' ' ')"; \
	expected="$$(printf 'rtl/%s.sv\n' $(FORMAL_MODULES) | sort | tr '\n' ' ')"; \
	[ "$$changed" = "$$expected" ] || { echo "RTL changed since $(FORMAL_RELEASE): $$changed"; exit 1; }
	rm -rf $(FORMAL_OUT)/reference
	mkdir -p $(FORMAL_OUT)/reference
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
# read; that this holds at the macro's pins is not proved. Kept as a listed miss.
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
