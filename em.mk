# DC electromigration of the supply grid, on the currents of a sign-off run's IR check

EM_RUN ?= build/signoff_tile_full
EM_DEF ?= $(EM_RUN)/layout/final.def
EM_NETS ?= VDD VSS
EM_KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
EM_LEF ?= $(EM_KIT_LEF)/sg13g2_tech.lef
# The top also needs the SRAM and tile LEFs here, so that current inside their supply
# pins is held to the pins' own width.
EM_CELLS ?= $(EM_KIT_LEF)/sg13g2_stdcell.lef
EM_OUT ?= build/em_check
EM_REPORT = $(EM_OUT)/$(notdir $(EM_RUN)).txt

.PHONY: em-check
em-check:
	mkdir -p $(EM_OUT)
	python3 scripts/check_em.py --def $(EM_DEF) --lef $(EM_LEF) $(foreach lef,$(EM_CELLS),--cells $(lef)) \
	  $(foreach net,$(EM_NETS),$(EM_RUN)/ir/$(net).current.csv) > $(EM_REPORT) \
	  || { cat $(EM_REPORT); exit 1; }
	cat $(EM_REPORT)
