# Testbench runs in Poppy, four-state

# Uses the file lists, kit models and test names of mk/sim.mk, which must be included first.
POPPY_DIR ?= build/bench/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 4
POPPY_FILES := $(POPPY_DIR)/files.f

.PHONY: sim-poppy $(addprefix sim-poppy-,$(SIM_TESTS))

# file list: kit cells, SRAM models, design, testbench
$(POPPY_FILES): $(SIM_MACRO_MODELS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) > $@
	@echo "poppy: $$(wc -l < $@) files listed in $@"

# one test; the simulator exits 1 on $error or a failed assertion, and the last line must be BENCH PASS
$(addprefix sim-poppy-,$(SIM_TESTS)): sim-poppy-%: $(POPPY_FILES)
	@echo "poppy: running $*"
	@poppy sim -f $(POPPY_FILES) --top mpa_top_tb --timescale 1ns/1ps --seed $(POPPY_SEED) \
	  --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
	  +test=$* +period_ns=$(SIM_REF_PERIOD_NS) > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep '^FIGURE' $(POPPY_DIR)/$*.log || true; \
	last=$$(grep -v '^\s*$$' $(POPPY_DIR)/$*.log | grep -E 'BENCH (PASS|FAIL)' | tail -1); \
	echo "poppy: $* $$last (exit $$status)"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" || { grep ERROR $(POPPY_DIR)/$*.log | head -10; exit 1; }

# every test, all run even when one fails
sim-poppy: $(POPPY_FILES)
	@failed=0; for test in $(SIM_TESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-poppy-$$test || failed=1; done; \
	test $$failed -eq 0 && echo "poppy: all testbench runs passed" || { echo "poppy: testbench runs failed"; exit 1; }
