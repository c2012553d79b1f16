# Scan shift simulation of a routed netlist in Poppy

# make scan-shift LEVEL=mpa_slice NETLIST=... [CHAIN_LIST=...]
# (the slice's views, with their chain list, when NETLIST is not given)
# make scan-shift LEVEL=mpa_top NETLIST=... PARTS=<slice netlist>
# SCAN_ONLY=FIRST-LAST shifts only those chains; such a run never passes.
# The chains are traced in the netlist first, then shifted in Poppy from an
# unknown state with the kit's cell models and no timing.
SCAN_DIR ?= build/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
LEVEL ?= mpa_slice
SCAN_ONLY ?=

# netlists, chain counts and the ports held in shift, by level
ifeq ($(LEVEL),mpa_slice)
ifeq ($(origin NETLIST),undefined)
CHAIN_LIST ?= $(SLICE_WORK)/views/scan_chains.txt
endif
NETLIST ?= $(SLICE_WORK)/views/6_final.v
PARTS ?=
SCAN_CHAINS_OF_LEVEL := 8
SCAN_HELD := scan_en=1
SCAN_BENCH := tests/scan/mpa_slice_scan_tb.sv
else ifeq ($(LEVEL),mpa_top)
NETLIST ?= $(TOP_RESULTS)/6_final.v
PARTS ?= $(TOP_SLICE_VIEWS)/6_final.v
SCAN_CHAINS_OF_LEVEL := 68
SCAN_HELD := scan_en=1 test_mode=1
SCAN_BENCH := tests/scan/mpa_top_scan_tb.sv
else ifeq ($(LEVEL),scan_case)
NETLIST ?= tests/cases/scan/scan_case.v
PARTS ?=
SCAN_CHAINS_OF_LEVEL := 2
SCAN_HELD := scan_en=1
SCAN_BENCH := tests/cases/scan/scan_case_scan_tb.sv
endif

SCAN_RUN := $(SCAN_DIR)/$(LEVEL)
SCAN_KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MODEL_DIR := build/scan/models
SCAN_CELL_MODELS := $(foreach vt,R L SL,$(patsubst %.v,$(SCAN_MODEL_DIR)/%_$(vt).v,$(notdir $(SCAN_KIT_CELLS))))
SCAN_MACRO_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/core_pll_model.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

.PHONY: scan-shift scan-shift-models scan-shift-cases

# The kit models only the regular threshold cells; the low and super-low
# threshold cells have the same function, so each gets a renamed copy.
$(SCAN_MODEL_DIR)/%_R.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	cp $< $@

$(SCAN_MODEL_DIR)/%_L.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_MODEL_DIR)/%_SL.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

scan-shift-models: $(SCAN_CELL_MODELS)

scan-shift: $(SCAN_CELL_MODELS)
	@test -n "$(SCAN_BENCH)" || { echo "scan shift: no bench for LEVEL=$(LEVEL) (mpa_slice, mpa_top or scan_case)"; exit 1; }
	@test -f "$(NETLIST)" || { echo "scan shift: no netlist $(NETLIST)"; exit 1; }
	@for part in $(PARTS); do test -f $$part || { echo "scan shift: no partition netlist $$part"; exit 1; }; done
	@mkdir -p $(SCAN_RUN)
	@rm -f $(SCAN_RUN)/chains.txt $(SCAN_RUN)/cells.txt $(SCAN_RUN)/shift.log
	@echo "scan shift: tracing $(SCAN_CHAINS_OF_LEVEL) chains of $(LEVEL) in $(NETLIST) $(PARTS)"
	@python3 tests/scan/scan_chains.py --top $(LEVEL) --chains $(SCAN_CHAINS_OF_LEVEL) \
	  $(addprefix --netlist ,$(NETLIST) $(PARTS)) $(addprefix --models ,$(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS)) \
	  $(addprefix --constant ,$(SCAN_HELD)) $(if $(CHAIN_LIST),--chain-list $(CHAIN_LIST)) $(if $(SCAN_ONLY),--only $(SCAN_ONLY)) \
	  --output $(SCAN_RUN)/chains.txt --cells $(SCAN_RUN)/cells.txt 2>&1 | tee $(SCAN_RUN)/trace.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(NETLIST) $(PARTS) \
	  tests/scan/scan_shift_checker.sv $(SCAN_BENCH) > $(SCAN_RUN)/files.f
	@echo "scan shift: simulating, log in $(SCAN_RUN)/shift.log"
	@set -o pipefail; timeout 3600 poppy sim -f $(SCAN_RUN)/files.f --top $(notdir $(basename $(SCAN_BENCH))) \
	  --timescale 1ns/1ps -nospecify --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --cache $(SCAN_RUN)/cache +chains=$(SCAN_RUN)/chains.txt 2>&1 | tee $(SCAN_RUN)/shift.log \
	  | grep --line-buffered -E '^scan shift|SCAN SHIFT|ERROR|[Ee]rror'; \
	status=$$?; \
	last=$$(grep -E '^SCAN SHIFT (PASS|FAIL|PARTIAL)' $(SCAN_RUN)/shift.log | tail -1); \
	echo "scan shift: $(LEVEL) $${last:-no result line} (exit $$status)"; \
	test $$status -eq 0 && test "$$last" = "SCAN SHIFT PASS"

# The harness on the small netlists: the good one passes, and each broken
# copy fails for its own fault.
scan-shift-cases:
	@$(MAKE) --no-print-directory scan-shift LEVEL=scan_case NETLIST=tests/cases/scan/scan_case.v \
	  CHAIN_LIST=tests/cases/scan/scan_case_chains.txt SCAN_DIR=$(SCAN_DIR)/cases/good
	@mkdir -p $(SCAN_DIR)/cases
	@for case in "open:the chain ends" "clock:^SCAN SHIFT FAIL"; do \
	  variant=$${case%%:*}; expected=$${case#*:}; log=$(SCAN_DIR)/cases/$$variant.log; \
	  if $(MAKE) --no-print-directory scan-shift LEVEL=scan_case NETLIST=tests/cases/scan/scan_case_$$variant.v \
	    SCAN_DIR=$(SCAN_DIR)/cases/$$variant > $$log 2>&1; then \
	    echo "scan shift: the $$variant copy passed, but it must fail"; exit 1; fi; \
	  grep -q -E "$$expected" $$log || { echo "scan shift: the $$variant copy failed for another reason, see $$log"; exit 1; }; \
	  echo "scan shift: the $$variant copy fails as it must: $$(grep -m1 -E 'ERROR' $$log)"; \
	done
