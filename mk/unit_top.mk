# Top-level unit test and lint

TOP_UNIT_BUILD := build/top
TOP_UNIT_DIR := tests/unit/top
TOP_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
TOP_RTL := \
  rtl/pkg/mpa_pkg.sv \
  rtl/common/mpa_sync_2ff.sv \
  rtl/common/mpa_reset_sync.sv \
  rtl/common/mpa_reset_stage.sv \
  rtl/common/mpa_reset_select.sv \
  rtl/common/mpa_reset_and.sv \
  rtl/common/mpa_lock_gate.sv \
  rtl/common/mpa_clock_gate.sv \
  $(sort $(wildcard rtl/top/*.sv))
TOP_UNIT_SOURCES := \
  $(TOP_RTL) \
  rtl/models/core_pll_model.sv \
  $(TOP_UNIT_DIR)/mpa_slice_loopback.sv \
  $(TOP_UNIT_DIR)/mpa_top_unit_tb.sv

.PHONY: unit-top lint-top

# build and run the smoke test on the loopback partition
unit-top: $(TOP_UNIT_SOURCES)
	@echo "unit-top: building the testbench"
	mkdir -p $(TOP_UNIT_BUILD)
	verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mpa_top_unit_tb --Mdir $(TOP_UNIT_BUILD)/obj \
	  $(TOP_UNIT_SOURCES) $(TOP_CELL_MODELS)
	@echo "unit-top: running"
	$(TOP_UNIT_BUILD)/obj/Vmpa_top_unit_tb | tee $(TOP_UNIT_BUILD)/unit_top.log
	@grep -q "^UNIT TOP PASS" $(TOP_UNIT_BUILD)/unit_top.log

# lint the top's own RTL with the partition as written; the kit's cell models
# bring a timescale, so one is given to every file
TOP_LINT_PARTITION := \
  $(wildcard rtl/slice/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)) \
  $(wildcard rtl/common/mpa_sram_*.sv) \
  rtl/models/fakeram7_64x256.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

lint-top:
	@echo "lint-top: Verilator on mpa_top"
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module mpa_top -Wno-SPECIFYIGN \
	  $(TOP_UNIT_DIR)/mpa_top_lint.vlt $(TOP_RTL) rtl/pll/core_pll.sv $(TOP_LINT_PARTITION) \
	  $(TOP_CELL_MODELS)
	@echo "lint-top: clean"
