# Koherun-MPA build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: help units ci

# list the main targets
help:
	@echo "make units     unit benches of the CRC, the slice, the spine and the reference model"
	@echo "make sim       top-level testbench, every run, in Verilator"
	@echo "make model     protocol models (outside CI)"
	@echo "make ci        the checks that run on every landing"
	@echo "make handoff   every level's hand-off views in build/handoff, read back and compared (after make signoff)"
	@echo "make signoff   every level rebuilt, signed off and checked"
	@echo "make census    cells, hold delay chains and power of each level by class (after make signoff)"

# run every unit bench
units: unit-crc unit-slice unit-top column-release reg-crossing ref-test

# Run the checks of every landing, up to three steps at a time: the two
# sign-off runs side by side, and the layout steps beside them. The last
# line counts the steps; a step that never ran counts as failed.
ci:
	rm -rf build/ci
	@status=0; $(MAKE) --no-print-directory -k -j 3 ci-all || status=$$?; \
	echo "ci: seconds by step"; touch build/ci/times.txt; cat build/ci/times.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx "$$step [0-9]*" build/ci/times.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -q "^$$step " build/ci/times.txt || echo "ci: $$step did not run"; fi; \
	done; \
	if [ $$failed -eq 0 ] && [ $$status -ne 0 ]; then failed=1; echo "ci: make failed outside the steps"; fi; \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: handoff signoff signoff-slice signoff-top signoff-checks

# Build every level's hand-off views (GDS, LEF, Liberty, netlists, parasitics,
# constraints) into build/handoff, read the constraints back against the
# sign-off figures and compare the timing models with each level's timing.
# The parasitics come from the sign-off runs, so this follows make signoff.
handoff: views-slice gds-slice views-top handoff-check

# Rebuild every level from its sources to GDS, then run the sign-off command on
# each level, one whole run at a time, and the project's own checks.
# RELEASE=1 applies the release bars, under which nothing may stay open, and
# RECORD=1 writes the figures of a whole run into runs/signoff.csv.
signoff: signoff-slice signoff-top signoff-checks
	$(MAKE) --no-print-directory handoff

RELEASE ?= 0
RECORD ?= 0
SIGNOFF_OPTIONS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

signoff-slice: views-slice gds-slice
	signoff run signoff/mpa_slice.toml -j 8 $(SIGNOFF_OPTIONS) --out build/signoff/mpa_slice

# The top's sign-off reads the slice's views written on the slice's sign-off
# run's parasitics, so they are made once that run has ended.
signoff-top: signoff-slice views-top pll-views
	$(MAKE) --no-print-directory signoff-views-slice
	signoff run signoff/mpa_top.toml -j 8 $(SIGNOFF_OPTIONS) --out build/signoff/mpa_top

# The README's picture of the routed top, drawn from its final layout and
# scaled to 1,200 pixels wide in 256 colours with ImageMagick's convert
.PHONY: readme-image
readme-image:
	$(MAKE) --no-print-directory image-top TOP_STAGE=6_final
	convert $(TOP_WORK)/mpa_top_6_final.png -resize 1200x -colors 256 PNG8:runs/images/top_routed.png

# Spare cell tables at the end of the integration notes, from both final
# layouts, each group checked against the list that its placement wrote
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py --doc doc/integration.rst \
	  --level mpa_slice $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/spare_cells.txt \
	  --level mpa_top $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/spare_cells.txt

# checks that the sign-off command does not make; every one runs, and any
# failure fails the target
SIGNOFF_CHECKS := fourstate scan-shift scan-shift-top check-slice flat-timing-top scan-enable-timing clock-insertion-top \
  pll-checks-top slvt-share-top test-mode-resets-top column-release column-release-faults

# the top's 68 chains: its own four and the slices' through their ports
.PHONY: scan-shift-top
scan-shift-top: views-top
	$(MAKE) --no-print-directory scan-shift LEVEL=mpa_top

# The checks run three at a time, each with its own log, once the files that
# several of them read are built.
CHECK_JOBS ?= 3
CHECK_LOGS := build/checks

signoff-checks: views-top
	$(MAKE) --no-print-directory $(TOP_FLAT_SEQ_LIBS) scan-shift-models LEVEL=mpa_slice
	mkdir -p $(CHECK_LOGS)
	rm -f $(CHECK_LOGS)/*.status
	-$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix signoff-check-,$(SIGNOFF_CHECKS))
	@failed=0; for check in $(SIGNOFF_CHECKS); do \
	  status=$$(cat $(CHECK_LOGS)/$$check.status 2>/dev/null || echo "FAIL, no result"); \
	  echo "signoff-checks: $$check $$status"; \
	  [ "$$status" = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "signoff-checks: $$failed of $(words $(SIGNOFF_CHECKS)) failed"; test $$failed -eq 0

signoff-check-%:
	@echo "signoff-checks: $* started, log $(CHECK_LOGS)/$*.log"
	@if $(MAKE) --no-print-directory $* LEVEL=mpa_slice > $(CHECK_LOGS)/$*.log 2>&1; \
	  then echo PASS > $(CHECK_LOGS)/$*.status; else echo FAIL > $(CHECK_LOGS)/$*.status; fi
	@echo "signoff-checks: $* $$(cat $(CHECK_LOGS)/$*.status)"
