# Testbench runs in Verilator

SIM_DIR ?= build/bench
SIM_TESTS ?= workload single latency ooo markers small errors backpressure regs resets pll
SIM_REF_PERIOD_NS ?= 10
SIM_THREADS ?= 4

# design files from design.json, with the models in place of the PLL's port stub, else the source folders
SIM_DESIGN_FILES ?= $(filter-out rtl/pll/core_pll.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifneq ($(strip $(SIM_DESIGN_FILES)),)
SIM_DESIGN_FILES += $(wildcard rtl/models/*.sv)
else
SIM_DESIGN_FILES := rtl/pkg/mpa_pkg.sv \
  $(wildcard rtl/common/*.sv) \
  $(wildcard rtl/slice/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)) \
  $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)) \
  $(wildcard rtl/models/*.sv)
endif
SIM_BENCH_FILES ?= tb/mpa_top_tb.sv

# SRAM models from the kit, copied with plain writes (the kit's model ORs a write into the old word)
SIM_KIT_MACROS := fakeram_256x64 fakeram_256x128
SIM_MACRO_MODELS := $(addprefix $(SIM_DIR)/models/,$(addsuffix .v,$(SIM_KIT_MACROS)))

# kit cells that the RTL instantiates (the clock gate, the reset and lock gates)
SIM_CELL_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

$(SIM_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(dir $@)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

SIM_BINARY := $(SIM_DIR)/obj/Vmpa_top_tb

.PHONY: sim sim-build sim-cases $(addprefix sim-,$(SIM_TESTS))

# build the bench once
sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_MACRO_MODELS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	@echo "building the testbench in $(SIM_DIR)"
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --top-module mpa_top_tb -Mdir $(SIM_DIR)/obj -o Vmpa_top_tb \
	  $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# run one test; its last line must be BENCH PASS
$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_BINARY)
	@echo "running $*"
	@start=$$(date +%s.%N); \
	$(SIM_BINARY) +test=$* +period_ns=$(SIM_REF_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep '^FIGURE' $(SIM_DIR)/$*.log || true; \
	last=$$(grep -v '^- ' $(SIM_DIR)/$*.log | tail -1); \
	printf '%-14s %-12s %6.1f s\n' $* "$$last" $$(awk "BEGIN { print $$end - $$start }"); \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" || { grep ERROR $(SIM_DIR)/$*.log | head -10; exit 1; }

# every test, all run even when one fails
sim: $(SIM_BINARY)
	@failed=0; for test in $(SIM_TESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$test || failed=1; done; \
	test $$failed -eq 0 && echo "all testbench runs passed" || { echo "testbench runs failed"; exit 1; }

# regenerate the cases from the reference model
sim-cases:
	python3 model/ref/gen_cases.py
