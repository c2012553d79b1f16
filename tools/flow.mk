# Synthesis and layout flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_CORES := 8
LAYPNR := /usr/local/bin/laypnr

# synthesis by gatesyn, at the package's width or at a trial width
SLICE_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SYNTH := $(FLOW_BUILD)/synth/mpa_slice
SLICE_NETLIST := $(SLICE_SYNTH)/mpa_slice.v
TRIAL_WIDTHS := 8 12 16

$(SLICE_NETLIST): rtl/pkg/mpa_pkg.sv $(SLICE_SOURCES) flow/mpa_slice/func.sdc tools/synth_mpa_slice.tcl
	mkdir -p $(SLICE_SYNTH)
	gatesyn tools/synth_mpa_slice.tcl rtl/pkg/mpa_pkg.sv $(SLICE_SYNTH) > $(SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SLICE_SYNTH)/synth.log; exit 1; }
	tail -3 $(SLICE_SYNTH)/synth.log

# Each trial width gets a copy of the package; the source stays as it is.
$(FLOW_BUILD)/synth/width%/mpa_pkg.sv: rtl/pkg/mpa_pkg.sv
	mkdir -p $(dir $@)
	sed 's/\(DATAPATH_BYTES *= *\)[0-9]*/\1$*/' $< > $@
	grep -q 'DATAPATH_BYTES = $*;' $@

$(FLOW_BUILD)/synth/width%/mpa_slice.v: $(FLOW_BUILD)/synth/width%/mpa_pkg.sv $(SLICE_SOURCES) flow/mpa_slice/func.sdc tools/synth_mpa_slice.tcl
	gatesyn tools/synth_mpa_slice.tcl $< $(dir $@) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

.PHONY: synth-slice synth-widths
synth-slice: $(SLICE_NETLIST)

.SECONDARY: $(foreach width,$(TRIAL_WIDTHS),$(FLOW_BUILD)/synth/width$(width)/mpa_pkg.sv)

synth-widths: $(foreach width,$(TRIAL_WIDTHS),$(FLOW_BUILD)/synth/width$(width)/mpa_slice.v)
	@for width in $(TRIAL_WIDTHS); do \
	  printf 'DATAPATH_BYTES %-3s %s\n' $$width "$$(grep -o 'FLOW-040.*registers, area [0-9.]*' $(FLOW_BUILD)/synth/width$$width/synth.log)"; \
	done

# layout by the OpenROAD flow scripts, run on laypnr
SLICE_WORK := $(FLOW_BUILD)/mpa_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/mpa_slice/base
SLICE_FLOW = $(MAKE) --no-print-directory -j1 -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mpa_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  PROJECT_DIR=$(CURDIR) SLICE_NETLIST=$(SLICE_NETLIST) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES)
SLICE_SYNTH_DONE := -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-slice place-slice
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST)
	mkdir -p $(SLICE_WORK)
	$(SLICE_FLOW) synth

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

place-slice: $(SLICE_RESULTS)/3_place.odb

# placed layout as DEF, its picture and the floorplan check
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(PLATFORM_LEF)/$(sram).lef)

$(SLICE_WORK)/mpa_slice_placed.def: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/export_def.tcl > $(SLICE_WORK)/export_def.log 2>&1

.PHONY: check-slice image-slice
check-slice: $(SLICE_WORK)/mpa_slice_placed.def
	CHECK_LEVEL=mpa_slice CHECK_DEF=$< CHECK_LEFS="$(SLICE_LEFS)" CHECK_CONFIG=flow/mpa_slice/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

image-slice: $(SLICE_WORK)/mpa_slice_placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_IMAGE=$(SLICE_WORK)/mpa_slice_placed.png \
	  openroad -no_splash -exit scripts/layout_image.tcl

# placed timing at both corners and congestion, from the flow's own settings
SLICE_SETTING = $(shell $(SLICE_FLOW) print-$(1) 2>/dev/null | sed 's/^[A-Z_]*: //')

.PHONY: report-slice
report-slice: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_SDC=$(SLICE_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIBS="$(call SLICE_SETTING,SLOW_LIB_FILES)" FAST_LIBS="$(call SLICE_SETTING,FAST_LIB_FILES)" \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit tools/placed_timing.tcl > $(SLICE_WORK)/placed_timing.log 2>&1
	LAYOUT_ODB=$< ROUTING_LAYERS=M2-M6 CONGESTION_REPORT=$(SLICE_WORK)/congestion_place.rpt \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit tools/congestion.tcl > $(SLICE_WORK)/congestion_place.log 2>&1
	grep -E "^(worst slack|tns)" $(SLICE_WORK)/placed_timing.log
	grep -E "GRT-9041|routable" $(SLICE_WORK)/congestion_place.log

# Slice abstract for the top, one corner to a session. The views come from a
# copy of the layout whose SDC has no driving cell: the timing model would add
# the driver's delay to every arc, and the slow driver is missing at the fast corner.
SLICE_ABSTRACT_STAGE ?= 3_place
SLICE_LEF := $(SLICE_RESULTS)/mpa_slice.lef
SLICE_SLOW_LIB := $(SLICE_RESULTS)/mpa_slice_slow.lib
SLICE_FAST_LIB := $(SLICE_RESULTS)/mpa_slice_fast.lib
SLICE_TYPICAL_LIB := $(SLICE_RESULTS)/mpa_slice_typical.lib

$(SLICE_RESULTS)/3_views.odb: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb
	cp $< $@
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).sdc > $(SLICE_RESULTS)/3_views.sdc

$(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_LEF): $(SLICE_RESULTS)/3_views.odb
	$(SLICE_FLOW) ABSTRACT_SOURCE=3_views CORNERS=slow do-generate_abstract > $(SLICE_WORK)/abstract_slow.log 2>&1
	$(SLICE_FLOW) ABSTRACT_SOURCE=3_views CORNERS=fast do-generate_abstract > $(SLICE_WORK)/abstract_fast.log 2>&1
	$(SLICE_FLOW) ABSTRACT_SOURCE=3_views CORNERS=typical do-generate_abstract > $(SLICE_WORK)/abstract_typical.log 2>&1

.PHONY: abstract-slice
abstract-slice: $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_LEF)

# The top takes the slice's routed views, made by views-slice.
TOP_SLICE_VIEWS := $(SLICE_WORK)/views
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/mpa_slice.lef

# The top's synthesis and layout read the slice's models as the writer gave
# them (TOP_SLICE_WRITTEN names their suffix), its sign-off and the hand-off
# the finished ones. The two differ only on evt_credit, whose paths at the top
# keep over 200 ps of setup and 270 ps of hold at SS, while a top placed and
# routed on the finished models came out different throughout (setup +12.6 ps,
# hold +9.0 ps in the sign-off command's slack group), so the implementation
# keeps the signed-off layout. CI's placed abstract has no written copy and
# sets the suffix empty.
TOP_SLICE_WRITTEN ?= _written
top_slice_lib = $(TOP_SLICE_VIEWS)/mpa_slice_$1$(TOP_SLICE_WRITTEN).lib

# top synthesis on the slice's and the PLL's slow views
TOP_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_SYNTH := $(FLOW_BUILD)/synth/mpa_top
TOP_NETLIST := $(TOP_SYNTH)/mpa_top.v

$(TOP_NETLIST): rtl/pkg/mpa_pkg.sv $(TOP_SOURCES) flow/mpa_top/func.sdc tools/synth_mpa_top.tcl $(TOP_SLICE_LEF) views/core_pll_ss.lib
	mkdir -p $(TOP_SYNTH)
	FLOW_CORES=$(FLOW_CORES) gatesyn tools/synth_mpa_top.tcl rtl/pkg/mpa_pkg.sv $(TOP_SYNTH) $(call top_slice_lib,slow) views/core_pll_ss.lib > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep FLOW-040 $(TOP_SYNTH)/synth.log

# top layout
TOP_WORK := $(FLOW_BUILD)/mpa_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mpa_top/base
TOP_FLOW = $(MAKE) --no-print-directory -j1 -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mpa_top/config.mk WORK_HOME=$(TOP_WORK) \
  PROJECT_DIR=$(CURDIR) TOP_NETLIST=$(TOP_NETLIST) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_SLOW_LIB=$(call top_slice_lib,slow) SLICE_FAST_LIB=$(call top_slice_lib,fast) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES)
TOP_SYNTH_DONE := -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP_NETLIST)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST)
	mkdir -p $(TOP_WORK)
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

# The flow's own make follows only its databases, so floorplan and placement
# start again here whenever their scripts or the slice's abstract change.
TOP_FLOORPLAN_SCRIPTS := flow/mpa_top/config.mk flow/mpa_top/layout.sdc flow/mpa_top/func.sdc \
  flow/mpa_top/kept_cells.tcl flow/mpa_top/pins.tcl flow/mpa_top/macros.tcl flow/mpa_top/pdn.tcl \
  flow/mpa_top/pll_straps.tcl flow/hooks/scan_swap.tcl views/core_pll.lef
TOP_PLACE_SCRIPTS := flow/hooks/scan_stitch_clocks.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SLICE_LEF)
	$(TOP_FLOW) $(TOP_SYNTH_DONE) clean_floorplan
	$(TOP_FLOW) $(TOP_SYNTH_DONE) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_FLOW) $(TOP_SYNTH_DONE) clean_place
	$(TOP_FLOW) $(TOP_SYNTH_DONE) place

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

place-top: $(TOP_RESULTS)/3_place.odb

# top layout as DEF, its picture and the floorplan check
TOP_STAGE ?= 3_place
TOP_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SLICE_LEF) views/core_pll.lef

$(TOP_WORK)/mpa_top_$(TOP_STAGE).def: $(TOP_RESULTS)/$(TOP_STAGE).odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit tools/export_def.tcl > $(TOP_WORK)/export_def.log 2>&1

# The chain list holds the reorder's order from the clock tree on.
.PHONY: check-top image-top
check-top: $(TOP_WORK)/mpa_top_$(TOP_STAGE).def
	CHECK_LEVEL=mpa_top CHECK_DEF=$< CHECK_LEFS="$(TOP_LEFS)" CHECK_CONFIG=flow/mpa_top/config.mk \
	  $(if $(filter 4_cts 5_route 6_final,$(TOP_STAGE)),CHECK_SCAN_CHAINS=$(TOP_RESULTS)/scan_chains.txt) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

image-top: $(TOP_WORK)/mpa_top_$(TOP_STAGE).def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_IMAGE=$(TOP_WORK)/mpa_top_$(TOP_STAGE).png \
	  openroad -no_splash -exit scripts/layout_image.tcl

# top placed timing at both corners and congestion
TOP_SETTING = $(shell $(TOP_FLOW) print-$(1) 2>/dev/null | sed 's/^[A-Z_]*: //')

.PHONY: report-top
report-top: $(TOP_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_SDC=$(TOP_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLOW_LIBS="$(call TOP_SETTING,SLOW_LIB_FILES)" FAST_LIBS="$(call TOP_SETTING,FAST_LIB_FILES)" \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit tools/placed_timing.tcl > $(TOP_WORK)/placed_timing.log 2>&1
	LAYOUT_ODB=$< ROUTING_LAYERS=M2-M7 CONGESTION_REPORT=$(TOP_WORK)/congestion_place.rpt \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit tools/congestion.tcl > $(TOP_WORK)/congestion_place.log 2>&1
	grep -E "^(worst slack|tns)" $(TOP_WORK)/placed_timing.log
	grep -E "GRT-9041|routable" $(TOP_WORK)/congestion_place.log

# Slice from placement to GDS. The flow's own make follows only its
# databases, so each stage also has a list of its scripts' checksums and its
# settings, which changes only when their content does; a stage starts again
# when its input database or that list is newer than its result.
# laypnr's tree builder places its buffers at most 60 um apart, so that the
# repeaters that the clock-tree hook adds on long wires, which the builder
# does not balance, are few (run GC2, with the clock gates also moved: 8
# groups of pins against 53).
SLICE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 -max_slew 50 -distance_between_buffers 60
SLICE_STAGE_FLOW = $(SLICE_FLOW) CTS_ARGS='$(SLICE_CTS_ARGS)' $(SLICE_SYNTH_DONE)
SLICE_STAMPS := $(SLICE_WORK)/stamps

SLICE_INPUTS_floorplan := flow/mpa_slice/config.mk flow/mpa_slice/layout.sdc flow/mpa_slice/func.sdc \
  flow/mpa_slice/pins.tcl flow/mpa_slice/macros.tcl flow/mpa_slice/pdn.tcl flow/hooks/scan_swap.tcl
SLICE_INPUTS_place := flow/hooks/scan_stitch.tcl flow/hooks/spare_cells.tcl
SLICE_INPUTS_cts := flow/hooks/cts_prepare.tcl flow/hooks/cts_repair.tcl flow/hooks/scan_reorder.tcl flow/hooks/clock_repeaters.tcl
SLICE_SETTINGS_cts := $(SLICE_CTS_ARGS)
SLICE_INPUTS_route := flow/mpa_slice/global_route.tcl flow/hooks/route_repair.tcl flow/hooks/hold_repair.tcl flow/hooks/route_slew_repair.tcl

$(SLICE_STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(SLICE_INPUTS_$*) /dev/null; echo '$(SLICE_SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sum
	$(SLICE_STAGE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sum
	$(SLICE_STAGE_FLOW) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.sum
	$(SLICE_STAGE_FLOW) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.sum
	$(SLICE_STAGE_FLOW) do-route

# final database, its DEF for sign-off and the GDS
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb flow/mpa_slice/final_report.tcl flow/hooks/eco_rewire.tcl
	$(SLICE_STAGE_FLOW) do-finish do-gds

.PHONY: cts-slice route-slice gds-slice
cts-slice: $(SLICE_RESULTS)/4_cts.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
gds-slice: $(SLICE_RESULTS)/6_final.gds

# Hand-off views of the routed slice: its LEF, and Liberty at the slow,
# typical and fast corners, each in a session of its own from the final
# layout and an SDC without the driving cells, with the budgets as SDC.
# laypnr's write_timing_model follows no timing arc that starts at an output
# pin, such as the full adder's CON to SN, which the timers follow; each
# written model is kept as *_written.lib and gets what it left out by
# scripts/handoff_model_arcs.tcl (OpenSTA) and scripts/liberty_shift.py.
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_VIEW_CORNERS := slow typical fast
SLICE_VIEW_LIBS_slow = $(call SLICE_SETTING,SLOW_LIB_FILES)
SLICE_VIEW_LIBS_typical = $(call SLICE_SETTING,TYPICAL_LIB_FILES)
SLICE_VIEW_LIBS_fast = $(call SLICE_SETTING,FAST_LIB_FILES)

# Add what the model writer left out to a written model, from the same
# netlist, parasitics and constraints. Arguments: level, mode, corner,
# libraries, netlist, parasitics, the writer's SDC, written model, table of
# differences, model, log.
define model_arcs
	@test -n "$(strip $4)" || { echo "model arcs: no libraries for $1 at $3"; exit 1; }
	HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_CORNER=$3 HANDOFF_LIBS="$(strip $4)" HANDOFF_NETLIST=$5 HANDOFF_SPEF=$6 \
	  HANDOFF_SDC=$7 HANDOFF_ARCS_TABLE=$9 sta -threads 1 -no_splash -exit scripts/handoff_model_arcs.tcl > $(11) 2>&1 \
	  || { grep -E "^(Error|FAIL)" $(11); echo "model arcs: $(11) FAILED"; exit 1; }
	@grep -E "^Model arcs: [0-9]+ (ports|figures)" $(11)
	python3 scripts/liberty_shift.py $8 $9 $(10)
endef

slice_view_model = $(call model_arcs,mpa_slice,func,$1,$(SLICE_VIEW_LIBS_$1),$(SLICE_RESULTS)/6_final.v,$(SLICE_RESULTS)/6_views.spef,$(SLICE_RESULTS)/6_views.sdc,$(SLICE_VIEWS)/mpa_slice_$1_written.lib,$(SLICE_VIEWS)/model_arcs_$1.txt,$(SLICE_VIEWS)/mpa_slice_$1.lib,$(SLICE_VIEWS)/model_arcs_$1.log)

$(SLICE_VIEWS)/mpa_slice.lef: $(SLICE_RESULTS)/6_final.gds scripts/handoff_model_arcs.tcl scripts/handoff_design.tcl scripts/liberty_shift.py
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_views.odb
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_RESULTS)/6_views.sdc
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_FLOW) ABSTRACT_SOURCE=6_views CORNERS=$$corner do-generate_abstract > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	  cp $(SLICE_RESULTS)/mpa_slice_$$corner.lib $(SLICE_VIEWS)/mpa_slice_$${corner}_written.lib; \
	done
	$(call slice_view_model,slow)
	$(call slice_view_model,typical)
	$(call slice_view_model,fast)
	cp $(SLICE_RESULTS)/6_views.sdc $(SLICE_VIEWS)/mpa_slice_budgets.sdc
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/scan_chains.txt $(SLICE_VIEWS)/
	cp $(SLICE_RESULTS)/mpa_slice.lef $@

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/mpa_slice.lef
