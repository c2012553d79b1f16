# Hand-off views of both levels and the PLL, and their checks

# Every level's folder holds its layout, abstract, netlists, parasitics,
# constraints and timing models, with a MANIFEST. The parasitics are the
# sign-off run's own extraction, so the hand-off comes after make signoff,
# and each copy is checked against the layout that the run read.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_SLICE := $(HANDOFF)/mpa_slice
HANDOFF_TOP := $(HANDOFF)/mpa_top
HANDOFF_PLL := $(HANDOFF)/core_pll
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_THREADS ?= 3

# the clock gate that synthesis uses, and its test enable
HANDOFF_GATE_TEST_PINS := ICGx*_ASAP7_75t_*/SE

SIGNOFF_RUNS := $(CURDIR)/build/signoff
PLL_VIEWS_BUILT := $(CURDIR)/build/pll_views

handoff_mode = $(word 1,$(subst _, ,$1))
handoff_corner = $(word 2,$(subst _, ,$1))
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))
handoff_relative = $(patsubst $(CURDIR)/%,%,$1)

# Standard cells of each corner as the flow lists them, asked once a run. The
# flow answers only from its work folder, and an empty answer stops the
# session, since the timer would otherwise link every cell as a black box.
handoff_setting = $(or $(HANDOFF_SETTING_$1),$(shell mkdir -p $(SLICE_WORK))$(eval HANDOFF_SETTING_$1 := $(call SLICE_SETTING,$1))$(HANDOFF_SETTING_$1))
HANDOFF_CELLS_ss = $(call handoff_setting,WC_NLDM_LIB_FILES)
HANDOFF_CELLS_tt = $(call handoff_setting,TC_NLDM_LIB_FILES)
HANDOFF_CELLS_ff = $(call handoff_setting,BC_NLDM_LIB_FILES)

# The slice reads the SRAMs' views. The top reads, at each corner, the
# slice's sign-off view that its sign-off run read (one for both modes, see
# below) and the PLL's view: its constraints, models and read-backs then time
# the slices as its sign-off did. The slice's own models of each mode stay in
# the hand-off for a user of the slice alone.
handoff_libs = $(HANDOFF_CELLS_$(call handoff_corner,$2)) \
  $(if $(filter mpa_top,$1),$(HANDOFF_SLICE)/mpa_slice_$(call handoff_corner,$2).lib $(HANDOFF_PLL)/core_pll_$(call handoff_corner,$2).lib,$(TOP_SRAM_LIBS))

# The constraints are resolved on the final layout in OpenROAD, read back
# and the models compared in OpenSTA; the models are written by laypnr,
# whose write_timing_model keeps each register's own clock latency in the
# arcs.
HANDOFF_STA := sta -threads 1 -no_splash -exit
HANDOFF_OPENROAD := openroad -threads 1 -no_splash -exit
HANDOFF_WRITER := $(LAYPNR) -threads 1 -exit
HANDOFF_MODEL_SETTINGS := tools/handoff_model.tcl

# Run a timer script on a level's hand-off netlist and parasitics in one
# mode at one corner, in a session of its own, with a log in the work
# folder. Arguments: level, mode and corner, tool and script, constraints,
# output, log name, extra settings.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@test -n "$(strip $(HANDOFF_CELLS_$(call handoff_corner,$2)))" || { echo "handoff: the flow listed no standard cells for $(call handoff_corner,$2)"; exit 1; }
	@echo "handoff: $(notdir $(lastword $3)) on $1, $2, log $(HANDOFF_WORK)/$6.log"
	@HANDOFF_LEVEL=$1 HANDOFF_MODE=$(call handoff_mode,$2) HANDOFF_CORNER=$(call handoff_corner,$2) \
	  HANDOFF_LIBS="$(call handoff_libs,$1,$2)" HANDOFF_NETLIST=$(HANDOFF)/$1/$1.v \
	  HANDOFF_SPEF=$(HANDOFF)/$1/$1_$(call handoff_corner,$2).spef HANDOFF_SDC=$4 HANDOFF_OUT=$5 \
	  HANDOFF_WORK=$(HANDOFF_WORK) $7 \
	  $3 > $(HANDOFF_WORK)/$6.log 2>&1 \
	  || { grep -E "^(Error|FAIL|\[ERROR|Read-back)|FAIL$$" $(HANDOFF_WORK)/$6.log | head -20; echo "handoff: $6 FAILED"; exit 1; }
	@grep -E "^(Hand-off SDC|Hand-off Liberty: wrote|Read-back|Liberty comparison: ([0-9]|widest)|Model arcs: [0-9]+ (ports|figures)|PASS|FAIL)" $(HANDOFF_WORK)/$6.log || true
endef

# A level's timing model in one mode at one corner: laypnr writes it, then
# scripts/handoff_model_arcs.tcl times in OpenSTA what the writer leaves out
# (arcs that start at an output pin, such as the full adder's CON to SN) and
# scripts/liberty_shift.py adds it to the written tables. The written model
# and the table of differences stay in the work folder. Arguments: level,
# mode and corner, model.
HANDOFF_MODEL_SCRIPTS := scripts/handoff_liberty.tcl $(HANDOFF_MODEL_SETTINGS) scripts/handoff_model_arcs.tcl scripts/liberty_shift.py

define handoff_model
	$(call handoff_session,$1,$2,$(HANDOFF_WRITER) scripts/handoff_liberty.tcl,$(HANDOFF)/$1/$1_$2.sdc,$(HANDOFF_WORK)/$1_$2_written.lib,liberty_$1_$2,HANDOFF_WRITER_SETTINGS=$(HANDOFF_MODEL_SETTINGS))
	$(call handoff_session,$1,$2,$(HANDOFF_STA) scripts/handoff_model_arcs.tcl,$(HANDOFF_WORK)/$1_$2_written_model.sdc,none,model_arcs_$1_$2,HANDOFF_ARCS_TABLE=$(HANDOFF_WORK)/model_arcs_$1_$2.txt)
	python3 scripts/liberty_shift.py $(HANDOFF_WORK)/$1_$2_written.lib $(HANDOFF_WORK)/model_arcs_$1_$2.txt $3
endef

# The slice's sign-off views, which the top's sign-off run reads: one model
# for each corner, written as the hand-off's models are (laypnr's writer with
# the settings above, then the arcs that it leaves out), on the slice's
# sign-off run's parasitics, once that run is shown to have read this layout,
# and from the flow's final constraints without driving cells, in which
# scan_en is free, so that one model serves both modes. The flow's own views
# in $(SLICE_VIEWS), which the top's synthesis and layout read, come from the
# flow's extraction. On RL7's slice they differed from models written on the
# sign-off run's parasitics by up to 18 ps on the inputs' constraints (hold
# on scan_in[0] 16.5 ps smaller), and on the two paths timed both ways the
# flow's extraction made the data path 10 and 16 ps longer.
SLICE_SIGNOFF_VIEWS := $(SLICE_WORK)/signoff_views
SLICE_SIGNOFF_VIEW_LIBS := $(foreach corner,slow typical fast,$(SLICE_SIGNOFF_VIEWS)/mpa_slice_$(corner).lib)
handoff_short_corner = $(subst slow,ss,$(subst typical,tt,$(subst fast,ff,$1)))

signoff_view_stem = both_$(call handoff_short_corner,$1)
signoff_view_files = HANDOFF_NETLIST=$(SLICE_VIEWS)/6_final.v \
  HANDOFF_SPEF=$(SIGNOFF_RUNS)/mpa_slice/parasitics/$(call handoff_upper,$(call handoff_short_corner,$1)).spef
SLICE_SIGNOFF_VIEW_SDC = $(SLICE_VIEWS)/mpa_slice_budgets.sdc

$(SLICE_SIGNOFF_VIEW_LIBS): $(SLICE_SIGNOFF_VIEWS)/mpa_slice_%.lib: $(SIGNOFF_RUNS)/mpa_slice/report.json $(SLICE_VIEWS)/mpa_slice.lef \
    $(HANDOFF_MODEL_SCRIPTS)
	mkdir -p $(SLICE_SIGNOFF_VIEWS)
	python3 scripts/handoff_manifest.py check-inputs $< $(call handoff_relative,$(HANDOFF_SLICE_DEF))
	$(call handoff_session,mpa_slice,$(call signoff_view_stem,$*),$(HANDOFF_WRITER) scripts/handoff_liberty.tcl,$(SLICE_SIGNOFF_VIEW_SDC),$(@:.lib=_written.lib),signoff_view_mpa_slice_$*,\
	  HANDOFF_WRITER_SETTINGS=$(HANDOFF_MODEL_SETTINGS) $(call signoff_view_files,$*))
	$(call handoff_session,mpa_slice,$(call signoff_view_stem,$*),$(HANDOFF_STA) scripts/handoff_model_arcs.tcl,$(HANDOFF_WORK)/mpa_slice_$*_written_model.sdc,none,signoff_view_arcs_mpa_slice_$*,\
	  HANDOFF_ARCS_TABLE=$(SLICE_SIGNOFF_VIEWS)/model_arcs_$*.txt $(call signoff_view_files,$*))
	python3 scripts/liberty_shift.py $(@:.lib=_written.lib) $(SLICE_SIGNOFF_VIEWS)/model_arcs_$*.txt $@

.PHONY: signoff-views-slice
signoff-views-slice: $(SLICE_SIGNOFF_VIEW_LIBS)

# A missing sign-off report stops the hand-off; make signoff writes it.
$(SIGNOFF_RUNS)/%/report.json:
	@echo "handoff: no sign-off run in $(dir $@): run make signoff first"
	@exit 1

.SECONDEXPANSION:

# slice: layout, abstract and netlist as the flow wrote them
HANDOFF_SLICE_DEF := $(SLICE_RESULTS)/6_final.def
HANDOFF_SLICE_COPIES := $(HANDOFF_SLICE)/mpa_slice.gds $(HANDOFF_SLICE)/mpa_slice.lef $(HANDOFF_SLICE)/mpa_slice.def \
  $(HANDOFF_SLICE)/mpa_slice.odb $(HANDOFF_SLICE)/mpa_slice.v $(HANDOFF_SLICE)/budgets.rst

$(HANDOFF_SLICE_COPIES) &: $(SLICE_VIEWS)/mpa_slice.lef flow/mpa_slice/budgets.rst
	mkdir -p $(HANDOFF_SLICE)
	cp $(SLICE_VIEWS)/6_final.gds $(HANDOFF_SLICE)/mpa_slice.gds
	cp $(SLICE_VIEWS)/mpa_slice.lef $(HANDOFF_SLICE)/mpa_slice.lef
	cp $(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE)/mpa_slice.def
	cp $(SLICE_RESULTS)/6_final.odb $(HANDOFF_SLICE)/mpa_slice.odb
	cp $(SLICE_VIEWS)/6_final.v $(HANDOFF_SLICE)/mpa_slice.v
	cp flow/mpa_slice/budgets.rst $(HANDOFF_SLICE)/budgets.rst

# slice: netlist with every cell, from the final DEF
$(HANDOFF_SLICE)/mpa_slice_physical.v: $(HANDOFF_SLICE)/mpa_slice.def
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_LEFS="$(SLICE_LEFS)" LAYOUT_DEF=$< PHYSICAL_NETLIST=$@ \
	  openroad -threads 1 -no_splash -exit scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout_mpa_slice.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/layout_mpa_slice.log; exit 1; }

# slice: the sign-off run's parasitics, once its DEF is shown to be this one
$(HANDOFF_SLICE)/mpa_slice_%.spef: $(SIGNOFF_RUNS)/mpa_slice/report.json $(HANDOFF_SLICE_DEF)
	mkdir -p $(HANDOFF_SLICE)
	python3 scripts/handoff_manifest.py check-inputs $< $(call handoff_relative,$(HANDOFF_SLICE_DEF))
	cp $(SIGNOFF_RUNS)/mpa_slice/parasitics/$(call handoff_upper,$*).spef $@

# slice: stand-alone constraints and timing model of each mode and corner
$(HANDOFF_SLICE)/mpa_slice_%.sdc: flow/mpa_slice/$$(call handoff_mode,$$*).sdc $(HANDOFF_SLICE)/mpa_slice.def \
    $(HANDOFF_SLICE)/mpa_slice_$$(call handoff_corner,$$*).spef scripts/handoff_sdc.tcl
	$(call handoff_session,mpa_slice,$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$<,$@,sdc_mpa_slice_$*,\
	  HANDOFF_LEFS="$(SLICE_LEFS)" HANDOFF_DEF=$(HANDOFF_SLICE)/mpa_slice.def HANDOFF_GATE_TEST_PINS="$(HANDOFF_GATE_TEST_PINS)")

$(HANDOFF_SLICE)/mpa_slice_%.lib: $(HANDOFF_SLICE)/mpa_slice_%.sdc $(HANDOFF_MODEL_SCRIPTS)
	$(call handoff_model,mpa_slice,$*,$@)

# slice: the sign-off view of each corner, once the top's sign-off run is
# shown to have read it
handoff_view_corner = $(subst ss,slow,$(subst tt,typical,$(subst ff,fast,$1)))
HANDOFF_SLICE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mpa_slice_$(corner).lib)

$(HANDOFF_SLICE_VIEWS): $(HANDOFF_SLICE)/mpa_slice_%.lib: $(SIGNOFF_RUNS)/mpa_top/report.json $(SLICE_SIGNOFF_VIEW_LIBS)
	mkdir -p $(HANDOFF_SLICE)
	python3 scripts/handoff_manifest.py check-inputs $< $(call handoff_relative,$(SLICE_SIGNOFF_VIEWS)/mpa_slice_$(call handoff_view_corner,$*).lib)
	cp $(SLICE_SIGNOFF_VIEWS)/mpa_slice_$(call handoff_view_corner,$*).lib $@

# slice: budgets as SDC, the clock and port lines of the functional mode at the slow corner
$(HANDOFF_SLICE)/mpa_slice_budgets.sdc: $(HANDOFF_SLICE)/mpa_slice_func_ss.sdc
	grep -E "^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell)" $< > $@

HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_COPIES) $(HANDOFF_SLICE)/mpa_slice_physical.v $(HANDOFF_SLICE)/mpa_slice_budgets.sdc $(HANDOFF_SLICE_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mpa_slice_$(corner).spef) \
  $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_SLICE)/mpa_slice_$(stem).sdc $(HANDOFF_SLICE)/mpa_slice_$(stem).lib)

$(HANDOFF_SLICE)/MANIFEST: $(HANDOFF_SLICE_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest mpa_slice $(HANDOFF_SLICE)

# PLL: the generator run into build/, for the sign-off run to compare with
# the committed views, and the committed views handed off as they are
.PHONY: pll-views
pll-views: $(PLL_VIEWS_BUILT)/core_pll.lef

$(PLL_VIEWS_BUILT)/core_pll.lef: views/gen_core_pll_views.py
	python3 views/gen_core_pll_views.py --out $(PLL_VIEWS_BUILT)

HANDOFF_PLL_FILES := $(HANDOFF_PLL)/core_pll.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PLL)/core_pll_$(corner).lib)

$(HANDOFF_PLL)/%: views/%
	mkdir -p $(HANDOFF_PLL)
	cp $< $@

$(HANDOFF_PLL)/MANIFEST: $(HANDOFF_PLL_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest core_pll $(HANDOFF_PLL)

# top: layout and netlist as the flow wrote them
HANDOFF_TOP_DEF := $(TOP_FINAL)/mpa_top.def
HANDOFF_TOP_COPIES := $(HANDOFF_TOP)/mpa_top.gds $(HANDOFF_TOP)/mpa_top.def $(HANDOFF_TOP)/mpa_top.odb $(HANDOFF_TOP)/mpa_top.v

$(HANDOFF_TOP_COPIES) &: $(TOP_FINAL)/mpa_top.gds
	mkdir -p $(HANDOFF_TOP)
	cp $(TOP_FINAL)/mpa_top.gds $(TOP_FINAL)/mpa_top.def $(TOP_FINAL)/mpa_top.v $(HANDOFF_TOP)/
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/mpa_top.odb

# top: netlist with every cell and the abstract, its supply pins at the bumps
$(HANDOFF_TOP)/mpa_top.lef $(HANDOFF_TOP)/mpa_top_physical.v &: $(HANDOFF_TOP)/mpa_top.def scripts/handoff_layout.tcl \
    scripts/block_lef.py scripts/bump_plan.py views/core_pll.lef
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$< PHYSICAL_NETLIST=$(HANDOFF_TOP)/mpa_top_physical.v \
	  ABSTRACT_LEF=$(HANDOFF_WORK)/mpa_top_abstract.lef \
	  openroad -threads 1 -no_splash -exit scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout_mpa_top.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/layout_mpa_top.log; exit 1; }
	python3 scripts/block_lef.py $(HANDOFF_WORK)/mpa_top_abstract.lef $< views/core_pll.lef $(HANDOFF_TOP)/mpa_top.lef

# top: the sign-off run's parasitics, once its DEF is shown to be this one
$(HANDOFF_TOP)/mpa_top_%.spef: $(SIGNOFF_RUNS)/mpa_top/report.json $(HANDOFF_TOP_DEF)
	mkdir -p $(HANDOFF_TOP)
	python3 scripts/handoff_manifest.py check-inputs $< $(call handoff_relative,$(HANDOFF_TOP_DEF))
	cp $(SIGNOFF_RUNS)/mpa_top/parasitics/$(call handoff_upper,$*).spef $@

# top: stand-alone constraints and timing model of each mode and corner
HANDOFF_TOP_LEFS = $(filter-out $(TOP_SLICE_LEF) views/core_pll.lef,$(TOP_LEFS)) $(HANDOFF_SLICE)/mpa_slice.lef $(HANDOFF_PLL)/core_pll.lef

$(HANDOFF_TOP)/mpa_top_%.sdc: flow/mpa_top/$$(call handoff_mode,$$*).sdc $(HANDOFF_TOP)/mpa_top.def \
    $(HANDOFF_TOP)/mpa_top_$$(call handoff_corner,$$*).spef $(HANDOFF_SLICE)/mpa_slice_$$(call handoff_corner,$$*).lib $(HANDOFF_SLICE)/mpa_slice.lef \
    $(HANDOFF_PLL)/core_pll_$$(call handoff_corner,$$*).lib $(HANDOFF_PLL)/core_pll.lef scripts/handoff_sdc.tcl
	$(call handoff_session,mpa_top,$*,$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$<,$@,sdc_mpa_top_$*,\
	  HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(HANDOFF_TOP)/mpa_top.def HANDOFF_GATE_TEST_PINS="$(HANDOFF_GATE_TEST_PINS)")

$(HANDOFF_TOP)/mpa_top_%.lib: $(HANDOFF_TOP)/mpa_top_%.sdc $(HANDOFF_MODEL_SCRIPTS)
	$(call handoff_model,mpa_top,$*,$@)

# Flat timing of both levels in both modes at the slow and fast corners,
# rerun when a netlist or parasitics file is newer than its reports, and
# copied with the list of what it read.
HANDOFF_FLAT := $(HANDOFF_TOP)/flat_timing
HANDOFF_FLAT_INPUTS := $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_SLICE_VIEWS)/6_final.v $(TOP_SLICE_VIEWS)/6_final.spef
HANDOFF_FLAT_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,flat_timing_$(mode)_$(corner).log))

$(HANDOFF_FLAT)/inputs.txt: $(HANDOFF_FLAT_INPUTS)
	@stale=0; for log in $(HANDOFF_FLAT_LOGS); do \
	  grep -q "^PASS" $(TOP_CHECKS)/$$log 2>/dev/null || stale=1; \
	  for input in $^; do [ $(TOP_CHECKS)/$$log -nt $$input ] || stale=1; done; \
	done; \
	if [ $$stale -eq 1 ]; then $(MAKE) --no-print-directory flat-timing-top FLOW_CORES=$(HANDOFF_THREADS); \
	else echo "handoff: flat timing reports are newer than their inputs"; fi
	mkdir -p $(HANDOFF_FLAT)
	cp -p $(addprefix $(TOP_CHECKS)/,$(HANDOFF_FLAT_LOGS)) $(HANDOFF_FLAT)/
	@for log in $(HANDOFF_FLAT_LOGS); do grep -h "^PASS" $(HANDOFF_FLAT)/$$log || { echo "handoff: no PASS in $$log"; exit 1; }; done
	{ echo "Flat timing read these netlists and parasitics (the slice's for each of its eight copies):"; \
	  for input in $^; do echo "$$(sha256sum $$input | cut -c1-16)  $${input#$(CURDIR)/}"; done; } > $@

HANDOFF_TOP_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP)/mpa_top.lef $(HANDOFF_TOP)/mpa_top_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mpa_top_$(corner).spef) \
  $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_TOP)/mpa_top_$(stem).sdc $(HANDOFF_TOP)/mpa_top_$(stem).lib) \
  $(HANDOFF_FLAT)/inputs.txt

$(HANDOFF_TOP)/MANIFEST: $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest mpa_top $(HANDOFF_TOP)

.PHONY: handoff-views handoff-check handoff-readback handoff-liberty

handoff-views: $(HANDOFF_SLICE)/MANIFEST $(HANDOFF_PLL)/MANIFEST $(HANDOFF_TOP)/MANIFEST

# Read each hand-off SDC back in a fresh session on the hand-off netlist and
# parasitics: the worst setup and hold slack must equal the sign-off run's
# within 1 ps. Every level, mode and corner is a target of its own, so make
# -k runs them all and -j runs them side by side; any failure fails the target.
HANDOFF_READBACK_PS ?= 1.0
HANDOFF_READBACKS := $(foreach level,mpa_slice mpa_top,$(foreach stem,$(HANDOFF_STEMS),readback-$(level)-$(stem)))

.PHONY: $(HANDOFF_READBACKS)
$(HANDOFF_READBACKS): readback-%: handoff-views
	@$(MAKE) --no-print-directory handoff-readback-one LEVEL=$(word 1,$(subst -, ,$*)) STEM=$(word 2,$(subst -, ,$*))

handoff-readback: $(HANDOFF_READBACKS)

# one read-back; READBACK_SDC takes another constraint file for a failing-input run
READBACK_SDC ?= $(HANDOFF)/$(LEVEL)/$(LEVEL)_$(STEM).sdc
.PHONY: handoff-readback-one
handoff-readback-one:
	$(call handoff_session,$(LEVEL),$(STEM),$(HANDOFF_STA) scripts/handoff_readback.tcl,$(READBACK_SDC),none,readback_$(LEVEL)_$(STEM),\
	  HANDOFF_REPORT=$(SIGNOFF_RUNS)/$(LEVEL)/report.json HANDOFF_TOLERANCE_PS=$(HANDOFF_READBACK_PS))

# Compare every model written, each mode at each corner of both levels,
# with the level's own timing at that corner. Each comparison is a target of
# its own, as the read-backs are. LIBERTY_MODEL takes another model for a
# failing-input run.
HANDOFF_COMPARISONS := $(foreach level,mpa_slice mpa_top,$(foreach stem,$(HANDOFF_STEMS),compare-$(level)-$(stem)))

.PHONY: $(HANDOFF_COMPARISONS)
$(HANDOFF_COMPARISONS): compare-%: handoff-views
	@$(MAKE) --no-print-directory handoff-liberty-one LEVEL=$(word 1,$(subst -, ,$*)) STEM=$(word 2,$(subst -, ,$*))

# Every comparison runs even when one fails, side by side under -j. The
# verdict of each is then read from its own log, and a missing verdict or
# any failure fails the target.
handoff-liberty: handoff-views
	@status=0; $(MAKE) --no-print-directory -k $(HANDOFF_COMPARISONS) || status=$$?; \
	failed=0; echo "handoff: model comparisons"; \
	for target in $(HANDOFF_COMPARISONS); do \
	  name=$${target#compare-}; log=$(HANDOFF_WORK)/compare_model_$${name/-/_}.log; \
	  verdict=$$(sed -n -E "s/^(PASS|FAIL)  .*/\1/p" $$log 2>/dev/null | tail -1); \
	  arcs=$$(sed -n -E "s/^Liberty comparison: ([0-9]+ arcs compared, [0-9]+ failed).*/\1/p" $$log 2>/dev/null); \
	  widest=$$(sed -n "s/^Liberty comparison: widest gap //p" $$log 2>/dev/null); \
	  [ -n "$$verdict" ] || verdict="FAIL (no verdict)"; \
	  echo "  $$target $$verdict $$arcs; $$widest"; \
	  [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ] && [ $$status -ne 0 ]; then failed=1; echo "handoff: make failed outside the comparisons"; fi; \
	echo "handoff: $(words $(HANDOFF_COMPARISONS)) model comparisons, $$failed failed"; [ $$failed -eq 0 ]

# One comparison; its logs and table are removed first, so that a log of an
# earlier run is never read as this run's verdict.
LIBERTY_MODEL ?= $(HANDOFF)/$(LEVEL)/$(LEVEL)_$(STEM).lib
.PHONY: handoff-liberty-one
handoff-liberty-one:
	@rm -f $(addprefix $(HANDOFF_WORK)/,compare_timer_$(LEVEL)_$(STEM).log compare_model_$(LEVEL)_$(STEM).log compare_$(LEVEL)_$(STEM).txt)
	$(call handoff_session,$(LEVEL),$(STEM),$(HANDOFF_STA) scripts/liberty_compare.tcl,$(HANDOFF)/$(LEVEL)/$(LEVEL)_$(STEM).sdc,none,compare_timer_$(LEVEL)_$(STEM),\
	  COMPARE_STEP=timer COMPARE_TABLE=$(HANDOFF_WORK)/compare_$(LEVEL)_$(STEM).txt HANDOFF_MODEL=$(LIBERTY_MODEL))
	$(call handoff_session,$(LEVEL),$(STEM),$(HANDOFF_STA) scripts/liberty_compare.tcl,$(HANDOFF)/$(LEVEL)/$(LEVEL)_$(STEM).sdc,none,compare_model_$(LEVEL)_$(STEM),\
	  COMPARE_STEP=model COMPARE_TABLE=$(HANDOFF_WORK)/compare_$(LEVEL)_$(STEM).txt HANDOFF_MODEL=$(LIBERTY_MODEL))

# The layouts handed off must be the ones signed off, GDS included.
.PHONY: handoff-signed-layouts
handoff-check: handoff-readback handoff-liberty handoff-signed-layouts

handoff-signed-layouts:
	@status=0; \
	python3 scripts/handoff_manifest.py check-inputs $(SIGNOFF_RUNS)/mpa_slice/report.json \
	  $(call handoff_relative,$(HANDOFF_SLICE_DEF) $(SLICE_RESULTS)/6_final.gds) || status=1; \
	python3 scripts/handoff_manifest.py check-inputs $(SIGNOFF_RUNS)/mpa_top/report.json \
	  $(call handoff_relative,$(HANDOFF_TOP_DEF) $(TOP_FINAL)/mpa_top.gds $(TOP_SLICE_VIEWS)/6_final.gds \
	  $(SLICE_SIGNOFF_VIEW_LIBS)) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  view=$(SLICE_SIGNOFF_VIEWS)/mpa_slice_$$(echo $$corner | sed 's/ss/slow/; s/tt/typical/; s/ff/fast/').lib; \
	  cmp -s $$view $(HANDOFF_SLICE)/mpa_slice_$$corner.lib \
	    && echo "handoff: $(call handoff_relative,$(HANDOFF_SLICE))/mpa_slice_$$corner.lib is the view that the top's sign-off run read" \
	    || { echo "handoff: $(call handoff_relative,$(HANDOFF_SLICE))/mpa_slice_$$corner.lib differs from $${view#$(CURDIR)/}"; status=1; }; \
	done; \
	exit $$status
