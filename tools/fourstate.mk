# Four-state reset run of the top in Poppy

# Uses the design files and kit models of mk/sim.mk, which must be included first.
# FOURSTATE_DESIGN_FILES may name another copy of the design, under build/.
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_THREADS ?= 4
FOURSTATE_BENCH := tests/fourstate/mpa_top_reset_tb.sv
FOURSTATE_DESIGN_FILES ?= $(SIM_DESIGN_FILES)
FOURSTATE_LOG := $(FOURSTATE_DIR)/fourstate.log
FOURSTATE_MACRO_MODELS := $(addprefix $(FOURSTATE_DIR)/models/,$(addsuffix .v,$(SIM_KIT_MACROS)))

.PHONY: fourstate

# SRAM models from the kit with plain writes, as the testbench uses them
$(FOURSTATE_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(dir $@)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Four states from the start: no two-state option and no register start value.
# The last line must be FOURSTATE PASS and the simulator must exit 0.
fourstate: $(FOURSTATE_MACRO_MODELS) $(FOURSTATE_DESIGN_FILES) $(FOURSTATE_BENCH)
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(SIM_CELL_MODELS) $(FOURSTATE_MACRO_MODELS) $(FOURSTATE_DESIGN_FILES) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	@echo "fourstate: $$(wc -l < $(FOURSTATE_DIR)/files.f) files listed in $(FOURSTATE_DIR)/files.f"
	@echo "fourstate: running mpa_top_reset_tb, log in $(FOURSTATE_LOG)"
	@set -o pipefail; timeout 600 poppy sim -f $(FOURSTATE_DIR)/files.f --top mpa_top_reset_tb --timescale 1ns/1ps \
	  --seed $(FOURSTATE_SEED) --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
	  --cache $(FOURSTATE_DIR)/cache 2>&1 | tee $(FOURSTATE_LOG) | grep --line-buffered -E '^\[|ERROR|FOURSTATE'; \
	status=$$?; \
	last=$$(grep -E '^FOURSTATE (PASS|FAIL)' $(FOURSTATE_LOG) | tail -1); \
	echo "fourstate: $${last:-no result line} (exit $$status)"; \
	test $$status -eq 0 && test "$$last" = "FOURSTATE PASS"
