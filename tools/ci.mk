# Continuous integration steps

# The sign-off runs take three cores each and go side by side with the layout
# steps, which take the flow's eight, so the three fit on 15 cores.
CI_OUT := build/ci
CI_SIGNOFF_CORES := 3
CI_EARLY_CORES := 3
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_SLICE_STAGE := 3_3_place_gp
CI_SLICE_ODB = $(SLICE_RESULTS)/$(CI_SLICE_STAGE).odb
CI_SLICE_DEF := $(CI_OUT)/layout/mpa_slice_$(CI_SLICE_STAGE).def
CI_SLICE_DETAIL_STAGE := 3_5_place_dp
CI_SLICE_DETAIL_DEF := $(CI_OUT)/layout/mpa_slice_$(CI_SLICE_DETAIL_STAGE).def
CI_SLICE_VERILOG := $(CI_OUT)/layout/mpa_slice_$(CI_SLICE_STAGE).v
CI_SLICE_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mpa_slice.json'))['files']))")
CI_TOP_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CI_SLOW_LIBS = $(call SLICE_SETTING,SLOW_LIB_FILES)
CI_CELL_LIBS = $(filter-out %/fakeram7_64x256.lib %/fakeram_256x64.lib %/fakeram_256x128.lib,$(CI_SLOW_LIBS))

# Run one step with its output in build/ci/STEP.log: print the command, the
# time it took and the verdict, and the end of the log when it fails.
define ci_step
@mkdir -p $(CI_OUT); start=$$(date +%s); \
printf '%s\n' 'ci: $(1): $(subst ','\'',$(2))'; \
if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(CI_OUT)/times.txt; \
else \
  echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s; the end of $(CI_OUT)/$(1).log follows"; \
  echo "$(1) $$(( $$(date +%s) - start )) FAILED" >> $(CI_OUT)/times.txt; \
  tail -40 $(CI_OUT)/$(1).log; \
  exit 1; \
fi
endef

.PHONY: ci-all ci-column-release ci-signoff-slice ci-signoff-top ci-synth-slice ci-floorplan-slice ci-place ci-export ci-constraints-func ci-constraints-shift \
  ci-layout ci-eqcheck ci-eqcheck-top ci-early-slice ci-abstract-slice ci-synth-top ci-early-top ci-detail-place ci-floorplan

# every step of ci-all, for the count at the end
CI_STEPS := signoff-slice signoff-top synth-slice floorplan-slice global-place-slice export-slice \
  constraints-func constraints-shift layout eqcheck-slice early-slice abstract-slice synth-top eqcheck-top \
  early-top detail-place-slice floorplan column-release

ci-all: ci-signoff-slice ci-signoff-top ci-constraints-func ci-constraints-shift ci-layout ci-eqcheck \
  ci-floorplan ci-early-slice ci-eqcheck-top ci-early-top ci-column-release

# sign-off of the sources, the bench and the mutants
ci-signoff-slice:
	$(call ci_step,signoff-slice,signoff run signoff/mpa_slice.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/signoff-slice)

ci-signoff-top:
	$(call ci_step,signoff-top,signoff run signoff/mpa_top.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/signoff-top)

# the assertions behind the top's bound on the columns' reset release, and
# their faults, each of which must fail
ci-column-release:
	$(call ci_step,column-release,$(MAKE) --no-print-directory column-release column-release-faults)

# slice synthesis and layout through global placement
ci-synth-slice:
	$(call ci_step,synth-slice,$(MAKE) --no-print-directory synth-slice)

ci-floorplan-slice: ci-synth-slice
	$(call ci_step,floorplan-slice,$(MAKE) --no-print-directory floorplan-slice)

ci-place: ci-floorplan-slice
	$(call ci_step,global-place-slice,$(SLICE_STAGE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-$(CI_SLICE_STAGE))

# placed slice as DEF and as a netlist
ci-export: ci-place
	$(call ci_step,export-slice,mkdir -p $(CI_OUT)/layout && \
	  LAYOUT_ODB=$(CI_SLICE_ODB) LAYOUT_DEF=$(CI_SLICE_DEF) $(LAYPNR) -exit tools/export_def.tcl && \
	  LAYOUT_ODB=$(CI_SLICE_ODB) LAYOUT_NETLIST=$(CI_SLICE_VERILOG) $(LAYPNR) -exit tools/export_netlist.tcl)

# constraints of each mode, macros and supplies on the placed slice
ci-constraints-func: ci-export
	$(call ci_step,constraints-func,CHECK_LEVEL=mpa_slice CHECK_MODE=func CHECK_DEF=$(CI_SLICE_DEF) CHECK_SDC=flow/mpa_slice/func.sdc \
	  CHECK_LEFS="$(SLICE_LEFS)" CHECK_LIBS="$(CI_SLOW_LIBS)" openroad -no_splash -exit scripts/check_constraints.tcl)

ci-constraints-shift: ci-export
	$(call ci_step,constraints-shift,CHECK_LEVEL=mpa_slice CHECK_MODE=shift CHECK_DEF=$(CI_SLICE_DEF) CHECK_SDC=flow/mpa_slice/shift.sdc \
	  CHECK_LEFS="$(SLICE_LEFS)" CHECK_LIBS="$(CI_SLOW_LIBS)" openroad -no_splash -exit scripts/check_constraints.tcl)

ci-layout: ci-export
	$(call ci_step,layout,CHECK_LEVEL=mpa_slice CHECK_DEF=$(CI_SLICE_DEF) CHECK_LEFS="$(SLICE_LEFS)" \
	  openroad -no_splash -exit scripts/check_placed_layout.tcl)

# Detailed placement, after the views are taken from global placement. The
# floorplan check reads it, because global placement still leaves cells in
# the SRAM halos. The stitch's chain list holds until the clock tree.
ci-detail-place: ci-abstract-slice
	$(call ci_step,detail-place-slice,$(SLICE_STAGE_FLOW) do-3_4_place_resized do-$(CI_SLICE_DETAIL_STAGE) && \
	  mkdir -p $(CI_OUT)/layout && \
	  LAYOUT_ODB=$(SLICE_RESULTS)/$(CI_SLICE_DETAIL_STAGE).odb LAYOUT_DEF=$(CI_SLICE_DETAIL_DEF) $(LAYPNR) -exit tools/export_def.tcl)

ci-floorplan: ci-detail-place
	$(call ci_step,floorplan,CHECK_LEVEL=mpa_slice CHECK_DEF=$(CI_SLICE_DETAIL_DEF) CHECK_LEFS="$(SLICE_LEFS)" \
	  CHECK_CONFIG=flow/mpa_slice/config.mk CHECK_SCAN_CHAINS=$(SLICE_RESULTS)/scan_chains.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl)

# Equivalence of the placed slice with its RTL. The scan outputs, which the
# stitched chains drive and the RTL ties low, come off both designs. The top's
# synthesized netlist is compared with the slices and the PLL as boxes.
ci-eqcheck: ci-export
	$(call ci_step,eqcheck-slice,tools/eqcheck_level.sh mpa_slice $(CI_OUT)/eqcheck-slice $(CI_SLICE_VERILOG) \
	  $(SLICE_SYNTH)/stages "$(CI_SLOW_LIBS)" clk "" scan_out $(CI_SLICE_SOURCES))

ci-eqcheck-top: ci-synth-top
	$(call ci_step,eqcheck-top,tools/eqcheck_level.sh mpa_top $(CI_OUT)/eqcheck-top $(TOP_NETLIST) \
	  $(TOP_SYNTH)/stages "$(CI_CELL_LIBS)" "ref_clk fabric_clk" "mpa_slice core_pll" "" $(CI_TOP_SOURCES))

# early sign-off of the placed slice
ci-early-slice: ci-export
	$(call ci_step,early-slice,signoff run signoff/mpa_slice.toml --early $(CI_SLICE_DEF) -j $(CI_EARLY_CORES) --out $(CI_OUT)/early-slice)

# Top synthesis on the views of the slice that CI placed, then its early
# sign-off on that netlist. The top is not placed in CI. Global placement
# leaves the constraints as the floorplan wrote them, so the views take those.
ci-abstract-slice: ci-place
	$(call ci_step,abstract-slice,cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_RESULTS)/$(CI_SLICE_STAGE).sdc && \
	  $(MAKE) --no-print-directory SLICE_ABSTRACT_STAGE=$(CI_SLICE_STAGE) abstract-slice)

# The top is synthesized against the slice's placed abstract, which CI makes,
# not against its routed views, which only the full flow makes.
ci-synth-top: ci-abstract-slice
	$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top TOP_SLICE_VIEWS=$(SLICE_RESULTS) TOP_SLICE_WRITTEN=)

ci-early-top: ci-synth-top
	$(call ci_step,early-top,signoff run signoff/mpa_top.toml --early $(TOP_NETLIST) -D slice_views=$(SLICE_RESULTS) -D slice_libs=$(SLICE_RESULTS) -j $(CI_EARLY_CORES) --out $(CI_OUT)/early-top)
