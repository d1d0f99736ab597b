# Timing with the metal fill counted (runs/fill_plan_2_5.rst)
#
# Sign-off's extraction leaves the fill out. Each level's routed DEF is extracted again with every
# fill shape taken as ground (scripts/fill_spef.tcl), each corner's copy scaled as sign-off scales
# its own, and the flat timing check runs on those parasitics with sign-off's netlists, first the
# tile alone, then the whole macro, against the same bounds as on sign-off's parasitics.

FILL_TIMING_OUT := build/fill_timing
FILL_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FILL_SCALES := slow=1.12 fast=0.88

.PHONY: fill-timing

# $(call fill_parasitics,LEVEL,DEF,MACRO_LEFS,SIGNOFF_RUN)
define fill_parasitics
	mkdir -p $(FILL_TIMING_OUT)/$(1)/parasitics $(FILL_TIMING_OUT)/$(1)/layout $(FILL_TIMING_OUT)/logs
	test -s $(4)/layout/final.v
	cp $(4)/layout/final.v $(FILL_TIMING_OUT)/$(1)/layout/final.v
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS='$(3)' FILL_DEF=$(2) FILL_RULES=$(FILL_RCX_RULES) \
	  FILL_OUT=$(FILL_TIMING_OUT)/$(1)/fill.spef openroad -no_init -no_splash -threads $(THREADS) -exit scripts/fill_spef.tcl \
	  > $(FILL_TIMING_OUT)/logs/$(1)_spef.log 2>&1 || { tail -20 $(FILL_TIMING_OUT)/logs/$(1)_spef.log; exit 1; }
	for pair in $(FILL_SCALES); do \
	  corner=$${pair%%=*}; scale=$${pair#*=}; \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$$scale' PF/' $(FILL_TIMING_OUT)/$(1)/fill.spef > $(FILL_TIMING_OUT)/$(1)/parasitics/$$corner.spef; \
	  grep -q '^\*C_UNIT '$$scale' PF$$' $(FILL_TIMING_OUT)/$(1)/parasitics/$$corner.spef \
	    || { echo "fill-timing: no *C_UNIT 1 PF line in $(FILL_TIMING_OUT)/$(1)/fill.spef"; exit 1; }; \
	done
endef

fill-timing:
	$(call fill_parasitics,tile,build/tof3_tile/final.def,,$(SIGNOFF_TILE_RUN))
	$(call fill_parasitics,top,$(RELEASE_TOP)/final.def,$(TOP_MACRO_LEFS),$(SIGNOFF_TOP_RUN))
	failed=0; \
	$(MAKE) flat-timing FLAT_LEVEL=tile FLAT_TILE_RUN=$(SIGNOFF_TILE_RUN) FLAT_TIMING_OUT=$(FILL_TIMING_OUT)/flat_tile_without \
	  || failed=1; \
	$(MAKE) flat-timing FLAT_LEVEL=tile FLAT_TILE_RUN=$(FILL_TIMING_OUT)/tile FLAT_TIMING_OUT=$(FILL_TIMING_OUT)/flat_tile || failed=1; \
	$(MAKE) flat-timing FLAT_TOP_RUN=$(SIGNOFF_TOP_RUN) FLAT_TILE_RUN=$(SIGNOFF_TILE_RUN) \
	  FLAT_TIMING_OUT=$(FILL_TIMING_OUT)/flat_top_without || failed=1; \
	$(MAKE) flat-timing FLAT_TOP_RUN=$(FILL_TIMING_OUT)/top FLAT_TILE_RUN=$(FILL_TIMING_OUT)/tile \
	  FLAT_TIMING_OUT=$(FILL_TIMING_OUT)/flat_top || failed=1; \
	python3 scripts/fill_effect.py --level tile --without $(FILL_TIMING_OUT)/flat_tile_without/summary.txt \
	  --with $(FILL_TIMING_OUT)/flat_tile/summary.txt > $(FILL_TIMING_OUT)/effect.txt || failed=1; \
	python3 scripts/fill_effect.py --level top --without $(FILL_TIMING_OUT)/flat_top_without/summary.txt \
	  --with $(FILL_TIMING_OUT)/flat_top/summary.txt >> $(FILL_TIMING_OUT)/effect.txt || failed=1; \
	for level in tile top; do \
	  run=$(SIGNOFF_TILE_RUN); [ $$level = tile ] || run=$(SIGNOFF_TOP_RUN); \
	  awk -v level=$$level '/^\*D_NET/ { total[FILENAME] += $$3 } \
	    END { for (f in total) if (f ~ /fill_timing/) with = total[f]; else without = total[f]; \
	          printf "%s: wire capacitance %.3f pF at sign-off, %.3f pF with the fill as ground (%+.1f%%)\n", \
	            level, without, with, 100 * (with - without) / without }' \
	    $$run/parasitics/typ.spef $(FILL_TIMING_OUT)/$$level/fill.spef >> $(FILL_TIMING_OUT)/effect.txt || failed=1; \
	done; \
	cat $(FILL_TIMING_OUT)/effect.txt; \
	exit $$failed
