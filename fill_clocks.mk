# Clock figures with the metal fill as ground, and the bound on coupling through floating fill
# (Close-out plan of release 2.6, section Timing, power and drop with the fill)

FILL_CLOCKS_OUT := build/fill_clocks
FILL_CLOCKS_CORNERS := slow typ fast

# Sign-off's port-skew limits in functional mode, which the spread with the fill must keep.
FILL_CLOCKS_LIMITS := tile:clk=0.3 top:clk=0.5 top:cfg_clk=1.5
# The fault run judges the same figures against a tile limit below the measured spread, and the
# judged floating-fill bound against a grade above its slack.
FILL_CLOCKS_FAULT_LIMITS := tile:clk=0.01 top:clk=0.5 top:cfg_clk=1.5
FILL_MILLER_FAULT_GRADE := 0.800

# Switch factors of the floating-fill bound: k = 2 for an aggressor as fast as the victim, and
# k = 3 for a faster one, which is judged.
FILL_MILLER_BOUNDS := estimate:2 estimate:3 ceiling:3
FILL_MILLER_JUDGED := estimate_k3

FILL_CLOCKS_INPUTS = $(FILL_TIMING_OUT)/tile/fill.spef $(FILL_TIMING_OUT)/top/fill.spef \
  $(foreach level,tile top,$(FILL_TIMING_OUT)/$(level)/layout/final.v \
    $(foreach corner,slow fast,$(FILL_TIMING_OUT)/$(level)/parasitics/$(corner).spef)) \
  $(FILL_TIMING_OUT)/flat_tile/summary.txt $(FILL_TIMING_OUT)/flat_top/summary.txt \
  $(FILL_TIMING_OUT)/flat_tile_without/summary.txt \
  $(foreach run,$(SIGNOFF_TILE_RUN) $(SIGNOFF_TOP_RUN),$(run)/report.json \
    $(foreach corner,$(FILL_CLOCKS_CORNERS),$(run)/parasitics/$(corner).spef))

# $(call fill_clock_run,NAME,DESIGN,NETLIST,SPEF,SDC,TILE_NETLIST,TILE_SPEF), inside a loop over $$corner
fill_clock_run = CLOCKS_CORNER=$$corner CLOCKS_DESIGN=$(2) CLOCKS_NETLIST=$(3) CLOCKS_SPEF=$(4) CLOCKS_SDC=$(5) \
  CLOCKS_BLOCK_NETLIST=$(6) CLOCKS_BLOCK_SPEF=$(7) CLOCKS_OUT=$(FILL_CLOCKS_OUT)/clocks/$(1)_$$corner.tsv \
  $(call layout_stage,scripts/fill_clocks.tcl,$(FILL_CLOCKS_OUT)/clocks/logs/$(1)_$$corner.log)

fill_clocks_judge = python3 scripts/fill_clocks.py --figures $(FILL_CLOCKS_OUT)/clocks \
  --signoff tile=$(SIGNOFF_TILE_RUN)/report.json --signoff top=$(SIGNOFF_TOP_RUN)/report.json \
  --views 'tile=build/tof3_tile/handoff/tof3_tile_{corner}.lib' --views 'top=build/handoff/tof3_top_{corner}.lib' \
  --flat tile=$(FILL_TIMING_OUT)/flat_tile/summary.txt --flat top=$(FILL_TIMING_OUT)/flat_top/summary.txt \
  $(foreach limit,$(1),--spread-limit $(limit)) --accepted tests/fill_clocks_accepted.txt

.PHONY: fill-clocks fill-clocks-fault
fill-clocks fill-clocks-fault: THREADS := 3

fill-clocks:
	missing=0; for file in $(FILL_CLOCKS_INPUTS); do \
	  [ -s $$file ] || { echo "fill-clocks: FAIL missing $$file (make fill-timing writes the fill's parasitics)"; missing=1; }; \
	done; exit $$missing
	rm -rf $(FILL_CLOCKS_OUT)/clocks $(FILL_CLOCKS_OUT)/miller $(FILL_CLOCKS_OUT)/flat_tile_miller_*
	mkdir -p $(FILL_CLOCKS_OUT)/clocks/logs $(FILL_CLOCKS_OUT)/miller/logs

	# clock figures
	for corner in $(FILL_CLOCKS_CORNERS); do \
	  tile_fill=$(FILL_TIMING_OUT)/tile/parasitics/$$corner.spef; top_fill=$(FILL_TIMING_OUT)/top/parasitics/$$corner.spef; \
	  [ $$corner != typ ] || { tile_fill=$(FILL_TIMING_OUT)/tile/fill.spef; top_fill=$(FILL_TIMING_OUT)/top/fill.spef; }; \
	  $(call fill_clock_run,tile_without,tof3_tile,$(SIGNOFF_TILE_RUN)/layout/final.v,$(SIGNOFF_TILE_RUN)/parasitics/$$corner.spef,constraints/tof3_tile.func.sdc,,); \
	  $(call fill_clock_run,tile_fill,tof3_tile,$(FILL_TIMING_OUT)/tile/layout/final.v,$$tile_fill,constraints/tof3_tile.func.sdc,,); \
	  $(call fill_clock_run,top_without,tof3_top,$(SIGNOFF_TOP_RUN)/layout/final.v,$(SIGNOFF_TOP_RUN)/parasitics/$$corner.spef,constraints/tof3_top.func.sdc,$(SIGNOFF_TILE_RUN)/layout/final.v,$(SIGNOFF_TILE_RUN)/parasitics/$$corner.spef); \
	  $(call fill_clock_run,top_fill,tof3_top,$(FILL_TIMING_OUT)/top/layout/final.v,$$top_fill,constraints/tof3_top.func.sdc,$(FILL_TIMING_OUT)/tile/layout/final.v,$$tile_fill); \
	done

	# floating fill on the tile
	python3 scripts/fill_miller.py bound --without $(SIGNOFF_TILE_RUN)/parasitics/typ.spef \
	  --grounded $(FILL_TIMING_OUT)/tile/fill.spef --netlist $(FILL_TIMING_OUT)/tile/layout/final.v \
	  $(foreach bound,$(FILL_MILLER_BOUNDS),--bound $(bound)) --out $(FILL_CLOCKS_OUT)/miller | tee $(FILL_CLOCKS_OUT)/miller.txt
	# A bound may miss the grade in another group than the input, so its flat timing is judged from
	# the summary, which the judge reads and fails on for any cause other than slack.
	for bound in $(subst :,_k,$(FILL_MILLER_BOUNDS)); do \
	  $(MAKE) --no-print-directory flat-timing THREADS=$(THREADS) FLAT_LEVEL=tile FLAT_TILE_RUN=$(FILL_CLOCKS_OUT)/miller/$$bound \
	    FLAT_TIMING_OUT=$(FILL_CLOCKS_OUT)/flat_tile_miller_$$bound > $(FILL_CLOCKS_OUT)/miller/logs/flat_$$bound.log 2>&1 \
	    || echo "flat timing of $$bound: exit $$?" >> $(FILL_CLOCKS_OUT)/miller.txt; \
	done

	# judgement
	failed=0; \
	$(call fill_clocks_judge,$(FILL_CLOCKS_LIMITS)) > $(FILL_CLOCKS_OUT)/clocks.txt || failed=1; \
	cat $(FILL_CLOCKS_OUT)/clocks.txt; \
	python3 scripts/fill_miller.py judge --grade $(FLAT_SETUP_LEAST_slow) --judged $(FILL_MILLER_JUDGED) \
	  --run 'no fill=$(FILL_TIMING_OUT)/flat_tile_without/summary.txt' \
	  --run 'grounded=$(FILL_TIMING_OUT)/flat_tile/summary.txt' \
	  $(foreach bound,$(subst :,_k,$(FILL_MILLER_BOUNDS)),--run '$(bound)=$(FILL_CLOCKS_OUT)/flat_tile_miller_$(bound)/summary.txt') \
	  | tee -a $(FILL_CLOCKS_OUT)/miller.txt || failed=1; \
	exit $$failed

fill-clocks-fault:
	test -s $(FILL_CLOCKS_OUT)/clocks.txt || { echo "fill-clocks-fault: FAIL run make fill-clocks first"; exit 1; }
	if $(call fill_clocks_judge,$(FILL_CLOCKS_FAULT_LIMITS)) > $(FILL_CLOCKS_OUT)/fault.txt; then \
	  cat $(FILL_CLOCKS_OUT)/fault.txt; echo "fill-clocks-fault: the check passed a spread limit below the figure"; exit 1; \
	fi; \
	grep -o 'tile clk [a-z]*: port spread [^;]*' $(FILL_CLOCKS_OUT)/fault.txt \
	  || { cat $(FILL_CLOCKS_OUT)/fault.txt; echo "fill-clocks-fault: the check did not fail on the tile's spread"; exit 1; }
	if python3 scripts/fill_miller.py judge --grade $(FILL_MILLER_FAULT_GRADE) --judged $(FILL_MILLER_JUDGED) \
	  --run '$(FILL_MILLER_JUDGED)=$(FILL_CLOCKS_OUT)/flat_tile_miller_$(FILL_MILLER_JUDGED)/summary.txt' \
	  > $(FILL_CLOCKS_OUT)/fault_miller.txt; then \
	  cat $(FILL_CLOCKS_OUT)/fault_miller.txt; echo "fill-clocks-fault: the bound passed a grade above its slack"; exit 1; \
	fi; \
	grep 'fill_miller: FAIL .* under the grade' $(FILL_CLOCKS_OUT)/fault_miller.txt
	if $(call fill_clocks_judge,$(FILL_CLOCKS_LIMITS)) --accepted /dev/null > $(FILL_CLOCKS_OUT)/fault_views.txt; then \
	  cat $(FILL_CLOCKS_OUT)/fault_views.txt; echo "fill-clocks-fault: the check passed without its listed misses"; exit 1; \
	fi; \
	grep -o "top clk slow: insertion [^;]*" $(FILL_CLOCKS_OUT)/fault_views.txt
