# Commands and options of the synthesis, layout, simulation and equivalence tools

THREADS ?= 4
export THREADS

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Versions, hashed into every stage stamp so that a new tool reruns the flow
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version)

# synthesis
# $(call synthesize,LOG)
synthesize = $(SYNTHESIS) --run-record $(1:.log=.record.json) tools/synth.tcl > $(1) 2>&1 \
  || { tail -30 $(1); exit 1; }

# reference netlist of the RTL for the equivalence check
# $(call reference,OUT,REMOVED_PORTS)
reference = $(SYNTHESIS) ref --top $(TOP) --lib $(STDCELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  $(foreach port,$(2),--remove-port $(port)) --findings $(1).findings -o $(1) $(RTL_FILES)

# layout: every stage is a plain Tcl script of OpenROAD commands
# $(call layout_stage,SCRIPT,LOG)
layout_stage = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }

# simulation
# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# simulation with the kit's cell and SRAM models: functional SRAMs, no specify blocks
# $(call simulate_models,FILELIST,TOP,SEED,LOG)
simulate_models = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -DFUNCTIONAL -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
  || { tail -30 $(4); exit 1; }

# Runs of one bench on the kit's models, one a line of ROWS (plusargs only), JOBS at a time,
# each limited to SECONDS. The module DUT starts from a random two-state state, which the bench
# draws again from its own seed with `POWER_UP_DRAW(seed). Run N prints to FOLDER/N.log, and
# the files it writes under FOLDER land there. FOLDER must start empty. The batch keeps a row's
# writes below the working folder in the row's files/, by their path from that folder, and
# all others in its root/, by their full path, a path through a link counting where it leads;
# FOLDER's files are copied back from whichever of the two holds them, so that FOLDER may lie
# in the checkout or, through a link such as build/, outside it.
# $(call simulate_models_rows,FILELIST,TOP,DUT,ROWS,FOLDER,JOBS,SECONDS,LOG)
simulate_models_rows = $(SIMULATOR) batch --plain --threads 1 --build-threads $(6) -j $(6) \
  --timeout $(7) -DFUNCTIONAL -nospecify --two-state=random --two-state-untimed --two-state-module $(3) \
  '-DPOWER_UP_DRAW=$$poppy_redraw' -f $(1) --top $(2) --seed 1 --lanes $(4) --out $(5)/rows.out > $(8) 2>&1 \
  || { tail -30 $(8); exit 1; }; \
  folder=$$(realpath $(5)); below=$$(realpath --relative-base=. $(5)); \
  for row in $(5)/rows.out/rows/*; do cat $$row/stdout $$row/stderr > $(5)/$$(basename $$row).log; \
    for written in $$row/root$$folder $$([ "$$below" = "$$folder" ] || echo $$row/files/$$below); do \
      if [ -d $$written ]; then cp -r $$written/. $(5)/; fi; done; done

# equivalence of the last layout netlist against the RTL
# $(call equivalence,FOLDER,REFERENCE,NETLIST,CLOCK,REMOVED_PORTS,CONSTANTS,LOG)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(TOP) $(4) '$(5)' '$(6)' $(STDCELL_LIB) $(MACRO_LIBS) > $(7) 2>&1 \
  || { tail -30 $(7); exit 1; }

# the equivalence step under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# steps of the layout that need the tool's own commands
export LAYOUT_HOOKS := tools/layout.tcl

# the version line that the layout tool writes into every view
VIEW_VERSION_TRACE := generated-by
