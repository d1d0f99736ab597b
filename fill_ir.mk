# Static IR drop and current density with the metal fill's power counted (both levels)
#
# Each instance draws sign-off's power for it with the switching part raised by the capacitance
# rise of the nets it drives, the fill taken as ground (build/fill_timing). The grid is solved by
# OpenROAD on each level's routed DEF, from the supply points of each configuration.

FILL_IR_OUT := build/fill_ir
FILL_IR_SUPPLY := 1.2
FILL_IR_THREADS := 3
# The sustained run's power with the fill's switching added, which the instance powers must sum
# to within 0.5%: sign-off's 51.78 mW and 1.64 mW for the fill on the released top.
FILL_IR_BOUND_MW := 53.42
FILL_IR_TILE_DEF := build/tof3_tile/final.def
FILL_IR_TOP_DEF := $(RELEASE_TOP)/final.def
FILL_IR_TILE_LEFS := $(TECH_LEF) $(STDCELL_LEF)
FILL_IR_TOP_LEFS = $(TOP_TECH_LEF) $(TOP_STDCELL_LEF) $(TOP_MACRO_LEFS)
FILL_IR_TILE_LAYER := Metal5

.PHONY: fill-ir fill-ir-powers fill-ir-fault

fill-ir-powers:
	mkdir -p $(FILL_IR_OUT)
	python3 scripts/fill_power.py powers \
	  --tile-power $(SIGNOFF_TILE_RUN)/power/instances.tsv --tile-report $(SIGNOFF_TILE_RUN)/report.json \
	  --tile-typ $(SIGNOFF_TILE_RUN)/parasitics/typ.spef --tile-fill $(FILL_TIMING_OUT)/tile/fill.spef \
	  --top-power $(SIGNOFF_TOP_RUN)/power/instances.tsv --top-report $(SIGNOFF_TOP_RUN)/report.json \
	  --top-typ $(SIGNOFF_TOP_RUN)/parasitics/typ.spef --top-fill $(FILL_TIMING_OUT)/top/fill.spef \
	  --top-config $(RELEASE_SIGNOFF) --selftest-power $(SIGNOFF_SELFTEST_RUN)/power/instances.tsv \
	  --selftest-report $(SIGNOFF_SELFTEST_RUN)/report.json --selftest-config signoff/tof3_top.selftest.toml \
	  --bound-mw $(FILL_IR_BOUND_MW) --out $(FILL_IR_OUT) > $(FILL_IR_OUT)/powers.txt \
	  || { cat $(FILL_IR_OUT)/powers.txt; exit 1; }
	cat $(FILL_IR_OUT)/powers.txt

# $(call fill_ir_solve,RUN,DEF,LEFS,SOURCES)
define fill_ir_solve
	FILL_IR_LEFS='$(3)' FILL_IR_DEF=$(2) FILL_IR_POWER=$(FILL_IR_OUT)/$(1)/power.tsv FILL_IR_SOURCES=$(4) \
	  FILL_IR_SUPPLY=$(FILL_IR_SUPPLY) FILL_IR_OUT=$(FILL_IR_OUT)/$(1) \
	  timeout 1800 openroad -no_init -no_splash -threads $(FILL_IR_THREADS) -exit scripts/fill_ir.tcl \
	  > $(FILL_IR_OUT)/$(1)/solve.log 2>&1 || { tail -20 $(FILL_IR_OUT)/$(1)/solve.log; exit 1; }
endef

fill_ir_em = $(MAKE) --no-print-directory em-check EM_RUN=$(FILL_IR_OUT)/$(1) EM_DEF=$(2) EM_OUT=$(FILL_IR_OUT)/em \
  $(if $(3),EM_CELLS="$(3)") > /dev/null || true

fill-ir: fill-ir-powers
	mkdir -p $(FILL_IR_OUT)/sources
	python3 scripts/fill_power.py sources --def $(FILL_IR_TILE_DEF) --lef $(TECH_LEF) --supply $(FILL_IR_SUPPLY) \
	  --layer $(FILL_IR_TILE_LAYER) --out $(FILL_IR_OUT)/sources/tile | tee $(FILL_IR_OUT)/sources/tile.txt
	python3 scripts/fill_power.py sources --def $(FILL_IR_TOP_DEF) --lef $(TOP_TECH_LEF) --supply $(FILL_IR_SUPPLY) \
	  --config signoff/tof3_top.common.toml --out $(FILL_IR_OUT)/sources/top | tee $(FILL_IR_OUT)/sources/top.txt
	$(call fill_ir_solve,tile_signoff,$(FILL_IR_TILE_DEF),$(FILL_IR_TILE_LEFS),$(FILL_IR_OUT)/sources/tile)
	$(call fill_ir_solve,tile_bound,$(FILL_IR_TILE_DEF),$(FILL_IR_TILE_LEFS),$(FILL_IR_OUT)/sources/tile)
	$(call fill_ir_solve,top_signoff,$(FILL_IR_TOP_DEF),$(FILL_IR_TOP_LEFS),$(FILL_IR_OUT)/sources/top)
	$(call fill_ir_solve,top_bound,$(FILL_IR_TOP_DEF),$(FILL_IR_TOP_LEFS),$(FILL_IR_OUT)/sources/top)
	$(call fill_ir_solve,top_selftest_signoff,$(FILL_IR_TOP_DEF),$(FILL_IR_TOP_LEFS),$(FILL_IR_OUT)/sources/top)
	$(call fill_ir_solve,top_selftest,$(FILL_IR_TOP_DEF),$(FILL_IR_TOP_LEFS),$(FILL_IR_OUT)/sources/top)
	$(call fill_ir_em,tile_bound,$(FILL_IR_TILE_DEF))
	$(call fill_ir_em,top_bound,$(FILL_IR_TOP_DEF),$(TOP_EM_CELLS))
	$(call fill_ir_em,top_selftest,$(FILL_IR_TOP_DEF),$(TOP_EM_CELLS))
	python3 scripts/fill_power.py summary --supply $(FILL_IR_SUPPLY) --out $(FILL_IR_OUT)/summary.txt \
	  --run tile_signoff,$(FILL_IR_OUT)/tile_signoff,$(SIGNOFF_TILE_RUN)/report.json \
	  --run tile_bound,$(FILL_IR_OUT)/tile_bound,$(SIGNOFF_TILE_RUN)/report.json,$(FILL_IR_OUT)/em/tile_bound.txt \
	  --run top_signoff,$(FILL_IR_OUT)/top_signoff,$(SIGNOFF_TOP_RUN)/report.json \
	  --run top_bound,$(FILL_IR_OUT)/top_bound,$(SIGNOFF_TOP_RUN)/report.json,$(FILL_IR_OUT)/em/top_bound.txt \
	  --run top_selftest_signoff,$(FILL_IR_OUT)/top_selftest_signoff,$(SIGNOFF_SELFTEST_RUN)/report.json \
	  --run top_selftest,$(FILL_IR_OUT)/top_selftest,$(SIGNOFF_SELFTEST_RUN)/report.json,$(FILL_IR_OUT)/em/top_selftest.txt

# Bad inputs, each of which must fail: the tile at the bound with its largest instance drawing
# 10,000 times its power (a valid solve whose drop is far over the limit), and the top's supply
# points moved 40 um off the ring. The solver itself snaps a point to the nearest grid node and
# says nothing, so the second is caught by the point check alone.
FILL_IR_FAULT := $(FILL_IR_OUT)/fault
fill-ir-fault: fill-ir-powers
	mkdir -p $(FILL_IR_FAULT)/tile_bound
	awk -F '\t' '$$2 + 0 > top { top = $$2 + 0; name = $$1 } END { print "scaled " name " from " top " W by 10000" }' \
	  $(FILL_IR_OUT)/tile_bound/power.tsv | tee $(FILL_IR_FAULT)/fault.txt
	awk -F '\t' -v OFS='\t' 'NR == FNR { if ($$2 + 0 > top) { top = $$2 + 0; name = $$1 } next } \
	  $$1 == name { $$2 = $$2 * 10000 } { print }' $(FILL_IR_OUT)/tile_bound/power.tsv $(FILL_IR_OUT)/tile_bound/power.tsv \
	  > $(FILL_IR_FAULT)/tile_bound/power.tsv
	mkdir -p $(FILL_IR_OUT)/sources
	python3 scripts/fill_power.py sources --def $(FILL_IR_TILE_DEF) --lef $(TECH_LEF) --supply $(FILL_IR_SUPPLY) \
	  --layer $(FILL_IR_TILE_LAYER) --out $(FILL_IR_OUT)/sources/tile > /dev/null
	$(call fill_ir_solve,fault/tile_bound,$(FILL_IR_TILE_DEF),$(FILL_IR_TILE_LEFS),$(FILL_IR_OUT)/sources/tile)
	! python3 scripts/fill_power.py summary --supply $(FILL_IR_SUPPLY) --out $(FILL_IR_FAULT)/summary.txt \
	  --run tile_bound_fault,$(FILL_IR_FAULT)/tile_bound,$(SIGNOFF_TILE_RUN)/report.json
	grep -q '^tile_bound_fault: .*% at .*, limit 1%, .*: FAIL$$' $(FILL_IR_FAULT)/summary.txt
	! python3 scripts/fill_power.py sources --def $(FILL_IR_TOP_DEF) --lef $(TOP_TECH_LEF) --supply $(FILL_IR_SUPPLY) \
	  --config signoff/tof3_top.common.toml --shift 40 --out $(FILL_IR_FAULT)/sources_top | tee $(FILL_IR_FAULT)/sources_top.txt
	grep -q '^SOURCES FAIL$$' $(FILL_IR_FAULT)/sources_top.txt
	echo "fill-ir-fault: both bad inputs failed"
