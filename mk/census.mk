# Cell census

# Placed cells by class, hold delay cells by where they sit with the clock
# arrivals that make them needed at the fast and slow corners, and power by
# class from the level's last sign-off run (CENSUS_SIGNOFF). The tables go
# to build/census/LEVEL.
CENSUS := $(CURDIR)/build/census
CENSUS_SIGNOFF ?= build/signoff

CENSUS_LEFS_mpa_slice = $(SLICE_LEFS)
CENSUS_DEF_mpa_slice = $(SLICE_RESULTS)/6_final.def
CENSUS_NETLIST_mpa_slice = $(SLICE_RESULTS)/6_final.v
CENSUS_SPEF_mpa_slice = $(SLICE_RESULTS)/6_final.spef
CENSUS_SDC_mpa_slice = flow/mpa_slice/func.sdc
CENSUS_MODEL_mpa_slice =

CENSUS_LEFS_mpa_top = $(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(SLICE_VIEWS)/mpa_slice.lef
CENSUS_DEF_mpa_top = $(TOP_RESULTS)/6_final.def
CENSUS_NETLIST_mpa_top = $(TOP_RESULTS)/6_final.v
CENSUS_SPEF_mpa_top = $(TOP_RESULTS)/6_final.spef
CENSUS_SDC_mpa_top = flow/mpa_top/func.sdc
CENSUS_MODEL_mpa_top = $(SLICE_VIEWS)/mpa_slice_

.PHONY: census census-mpa_slice census-mpa_top
census: census-mpa_slice census-mpa_top

census-mpa_slice census-mpa_top: census-%: $(TOP_FLAT_SEQ_LIBS)
	@mkdir -p $(CENSUS)/$*
	@echo "census: $* cells, log $(CENSUS)/$*/cells.log"
	@CENSUS_LEFS="$(CENSUS_LEFS_$*)" CENSUS_DEF=$(CENSUS_DEF_$*) CENSUS_TABLE=$(CENSUS)/$*/cells.txt \
	  CENSUS_CLASSES=$(CENSUS)/$*/classes.tsv openroad -threads 1 -no_splash -exit scripts/cell_census.tcl \
	  > $(CENSUS)/$*/cells.log 2>&1 || { tail -5 $(CENSUS)/$*/cells.log; exit 1; }
	@grep -E "^(Census|FAIL)" $(CENSUS)/$*/cells.log
	@status=0; for corner in fast slow; do \
	  log=$(CENSUS)/$*/hold_$$corner.log; \
	  echo "census: $* hold cells at the $$corner corner, log $$log"; \
	  if [ $$corner = fast ]; then libs="$(TOP_CORNER_LIBS_fast)"; else libs="$(TOP_CORNER_LIBS_slow)"; fi; \
	  model=$(CENSUS_MODEL_$*); [ -z "$$model" ] || libs="$$libs $${model}$$corner.lib"; \
	  HOLD_LEVEL=$* HOLD_TABLE=$(CENSUS)/$*/hold_$$corner.txt HOLD_DETAIL=$(CENSUS)/$*/hold_$$corner.tsv \
	    HOLD_LIBS="$$libs" HOLD_NETLIST=$(CENSUS_NETLIST_$*) HOLD_SPEF=$(CENSUS_SPEF_$*) HOLD_SDC=$(CENSUS_SDC_$*) \
	    sta -threads 1 -no_splash -exit scripts/hold_cells.tcl > $$log 2>&1 & \
	done; wait; for corner in fast slow; do \
	  grep -E "^(Hold cells: [0-9]|FAIL)" $(CENSUS)/$*/hold_$$corner.log || { echo "census: no result in hold_$$corner.log"; status=1; }; \
	  grep -q "^FAIL" $(CENSUS)/$*/hold_$$corner.log && status=1; \
	done; exit $$status
	python3 scripts/power_groups.py $(CENSUS_SIGNOFF)/$*/report.json $(CENSUS_SIGNOFF)/$*/power/instances.tsv \
	  $(CENSUS)/$*/classes.tsv $(CENSUS)/$*/power.txt
