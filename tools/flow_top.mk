# mpa_top clock tree, routing, GDS and the project's top-level checks

TOP_FINAL := $(CURDIR)/build/mpa_top/final
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/6_final.gds
TOP_CTS_SCRIPTS := flow/mpa_top/clock_tree.tcl flow/mpa_top/cts_repair.tcl flow/mpa_top/config.mk flow/hooks/hold_repair.tcl flow/hooks/scan_reorder_clocks.tcl flow/hooks/clock_repeaters.tcl

# clock tree, redone whenever its scripts change
.PHONY: cts-top route-top final-top
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(TOP_FLOW) $(TOP_SYNTH_DONE) clean_cts
	$(TOP_FLOW) $(TOP_SYNTH_DONE) cts

cts-top: $(TOP_RESULTS)/4_cts.odb

# global and detailed routing with filler cells, then the final database,
# its DEF and the GDS merged with the slices'
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb tools/top_route_parts.tcl flow/mpa_top/port_buffers.tcl \
  flow/mpa_top/global_route.tcl flow/hooks/route_repair.tcl flow/hooks/hold_repair.tcl
	$(TOP_FLOW) $(TOP_SYNTH_DONE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_route_parts.tcl do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/mpa_top/final_report.tcl flow/hooks/eco_rewire.tcl
	$(TOP_FLOW) $(TOP_SYNTH_DONE) SLICE_GDS=$(TOP_SLICE_GDS) do-finish do-gds

route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.gds

# Hand-off files of the top, where the sign-off configuration names them:
# GDS, DEF, netlist, parasitics and the constraints of both modes.
$(TOP_FINAL)/mpa_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/mpa_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/mpa_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/mpa_top.spef
	cp flow/mpa_top/func.sdc flow/mpa_top/shift.sdc $(TOP_FINAL)/
	cp $< $@

.PHONY: views-top
views-top: $(TOP_FINAL)/mpa_top.gds

# Both levels' final netlists and parasitics for the flat checks: the
# top's from its final stage, the slice's from its views.
TOP_CHECKS = $(TOP_WORK)/checks
TOP_SRAM_LIBS := $(foreach sram,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
TOP_FLAT_FILES = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  SLICE_NETLIST=$(TOP_SLICE_VIEWS)/6_final.v SLICE_SPEF=$(TOP_SLICE_VIEWS)/6_final.spef

# The kit's clock gates condition their falling arc from CLK to GCLK on the
# enable. With scan_en held at 1 the timer then drops their rising arc too,
# and no register behind a clock gate is clocked in shift mode. The flat
# checks read copies of the sequential libraries without that condition.
TOP_FLAT_LIBS := $(TOP_WORK)/flat_libs
TOP_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_FLAT_SEQ_LIBS := $(addprefix $(TOP_FLAT_LIBS)/,$(notdir $(wildcard $(TOP_KIT_LIBS)/asap7sc7p5t_SEQ_*VT_*.lib)))
TOP_FLAT_SWAP = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TOP_FLAT_LIBS)/$(notdir $(lib)),$(lib)))

$(TOP_FLAT_LIBS)/%.lib: $(TOP_KIT_LIBS)/%.lib scripts/clock_gate_arcs.awk
	@mkdir -p $(TOP_FLAT_LIBS)
	awk -f scripts/clock_gate_arcs.awk $< > $@

# standard cells of each corner, the SRAMs' typical views and the PLL's
TOP_CORNER_LIBS_slow = $(call TOP_FLAT_SWAP,$(call TOP_SETTING,WC_NLDM_LIB_FILES)) $(TOP_SRAM_LIBS) $(CURDIR)/views/core_pll_ss.lib
TOP_CORNER_LIBS_typical = $(call TOP_FLAT_SWAP,$(call TOP_SETTING,TC_NLDM_LIB_FILES)) $(TOP_SRAM_LIBS) $(CURDIR)/views/core_pll_tt.lib
TOP_CORNER_LIBS_fast = $(call TOP_FLAT_SWAP,$(call TOP_SETTING,BC_NLDM_LIB_FILES)) $(TOP_SRAM_LIBS) $(CURDIR)/views/core_pll_ff.lib

# Run one check script in sta for each mode and corner given, each in a
# session of its own; every run is logged, and any failure fails the target.
# Arguments: script, modes, corners, log name.
define top_flat_check
	@mkdir -p $(TOP_CHECKS)
	@status=0; for mode in $(2); do for corner in $(3); do \
	  log=$(TOP_CHECKS)/$(4)_$${mode}_$${corner}.log; \
	  echo "$(4): $$mode mode, $$corner corner, log $$log"; \
	  if [ $$corner = slow ]; then libs="$(TOP_CORNER_LIBS_slow)"; \
	  elif [ $$corner = fast ]; then libs="$(TOP_CORNER_LIBS_fast)"; else libs="$(TOP_CORNER_LIBS_typical)"; fi; \
	  $(TOP_FLAT_FILES) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=flow/mpa_top/$$mode.sdc \
	    CLOCK_INSERTION_PS=595 CLOCK_SKEW_PS=100 SLVT_SHARE_PCT=35 CLOCK_SLEW_LIMIT_PS=60 \
	    sta -threads $(FLOW_CORES) -no_splash -exit $(1) > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|^(Flat timing|Clock insertion|SLVT share|Clock slew|Lockup hops?):" $$log; \
	done; done; exit $$status
endef

.PHONY: flat-timing-top clock-insertion-top slvt-share-top pll-checks-top
# flat timing in both modes, or in those given in FLAT_TIMING_MODES
FLAT_TIMING_MODES ?= func shift
flat-timing-top: $(TOP_FLAT_SEQ_LIBS)
	$(call top_flat_check,scripts/flat_timing.tcl,$(FLAT_TIMING_MODES),slow fast,flat_timing)

clock-insertion-top: $(TOP_FLAT_SEQ_LIBS)
	$(call top_flat_check,scripts/clock_insertion.tcl,func,slow fast,clock_insertion)

# The constraints set no clock slew limit of their own, so clock-tree slew is
# held to the specification's 60 ps at the typical corner, in both modes.
slvt-share-top: $(TOP_FLAT_SEQ_LIBS)
	$(call top_flat_check,scripts/slvt_share.tcl,func shift,typical,slvt_share)

# PLL checks on the top's final layout at the slow and fast corners
TOP_CHECK_LEFS = $(TOP_LEFS)
PLL_CHECK_SDC ?= flow/mpa_top/func.sdc
pll-checks-top:
	@mkdir -p $(TOP_CHECKS)
	@status=0; for corner in slow fast; do \
	  log=$(TOP_CHECKS)/pll_checks_$$corner.log; \
	  echo "pll_checks: $$corner corner, log $$log"; \
	  if [ $$corner = slow ]; then libs="$(call TOP_SETTING,SLOW_LIB_FILES)"; else libs="$(call TOP_SETTING,FAST_LIB_FILES)"; fi; \
	  PLL_CORNER=$$corner PLL_HALO_UM=8 PLL_CLOCK_LOAD_FF=10 PLL_CLOCK_SLEW_PS=20 PLL_LEFS="$(TOP_CHECK_LEFS)" \
	    PLL_DEF=$(TOP_RESULTS)/6_final.def PLL_SPEF=$(TOP_RESULTS)/6_final.spef PLL_SDC=$(PLL_CHECK_SDC) PLL_LIBS="$$libs" \
	    openroad -threads $(FLOW_CORES) -no_splash -exit scripts/pll_checks.tcl > $$log 2>&1 || status=1; \
	  grep -E "^  (pass|FAIL)|^PLL checks: [0-9]|^FAIL" $$log; \
	done; exit $$status

# Test mode takes every domain's reset straight from its port. Shift mode's
# constraints rest on that, so it is proved on the synthesized and on the
# final netlist: with test_mode at 1, no register output reaches an
# asynchronous pin (Yosys, two copies of the netlist in a miter).
TOP_PROOF_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
TOP_PROOF_MACRO_LIBS = $(TOP_SLICE_VIEWS)/mpa_slice_slow.lib $(CURDIR)/views/core_pll_ss.lib

.PHONY: test-mode-resets-top
test-mode-resets-top:
	@status=0; for stage in synth final; do \
	  work=$(TOP_CHECKS)/test_mode_resets_$$stage; mkdir -p $$work; \
	  if [ $$stage = synth ]; then netlist=$(TOP_NETLIST); else netlist=$(TOP_RESULTS)/6_final.v; fi; \
	  echo "test_mode_resets: $$stage netlist, log $$work/proof.log"; \
	  PROOF_WORK=$$work PROOF_NETLIST=$$netlist PROOF_CELL_LIBS="$(TOP_PROOF_CELL_LIBS)" PROOF_MACRO_LIBS="$(TOP_PROOF_MACRO_LIBS)" \
	    yosys -q -c scripts/test_mode_resets.tcl > $$work/proof.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $$work/proof.log || { echo "FAIL no result in $$work/proof.log"; status=1; }; \
	done; exit $$status
