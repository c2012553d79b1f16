# Scan enable timing

# The scan enable's arrival at every scan cell, clock gate and lockup latch,
# at the slow corner: the top flat with its eight slices, then the slice
# alone. A trial period can be given in SCAN_ENABLE_PERIOD_PS, and one level
# in SCAN_ENABLE_LEVELS.
SCAN_ENABLE_PERIOD_PS ?=
SCAN_ENABLE_LEVELS ?= top slice

.PHONY: scan-enable-timing
scan-enable-timing: $(TOP_FLAT_SEQ_LIBS)
	@mkdir -p $(TOP_CHECKS)
	@status=0; for level in $(SCAN_ENABLE_LEVELS); do \
	  log=$(TOP_CHECKS)/scan_enable_$$level.log; \
	  echo "scan-enable-timing: $$level, log $$log"; \
	  if [ $$level = top ]; then sdc=flow/mpa_top/shift.sdc; else sdc=flow/mpa_slice/shift.sdc; fi; \
	  SCAN_ENABLE_LEVEL=$$level SCAN_ENABLE_PERIOD_PS=$(SCAN_ENABLE_PERIOD_PS) $(TOP_FLAT_FILES) \
	    FLAT_MODE=shift FLAT_CORNER=slow FLAT_LIBS="$(TOP_CORNER_LIBS_slow)" FLAT_SDC=$$sdc \
	    sta -threads $(FLOW_CORES) -no_splash -exit scripts/scan_enable_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Scan enable)" $$log; \
	done; exit $$status
