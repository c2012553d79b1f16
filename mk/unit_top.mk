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

# Column reset release: the assertions behind the top's two-period bound on
# the core request's release into the columns' reset gates, on random
# settings and resets. Each fault build must fail; a fault that passes fails
# the target.
COLUMN_RELEASE_SOURCES := \
  rtl/common/mpa_sync_2ff.sv \
  rtl/common/mpa_reset_sync.sv \
  rtl/common/mpa_reset_stage.sv \
  rtl/common/mpa_reset_select.sv \
  rtl/common/mpa_lock_gate.sv \
  rtl/top/mpa_pll_ctrl.sv \
  rtl/top/mpa_reset_gen.sv \
  rtl/models/core_pll_model.sv \
  $(TOP_UNIT_DIR)/mpa_column_release_tb.sv
COLUMN_RELEASE_SEEDS ?= 1 2 3
COLUMN_RELEASE_FAULTS := FAULT_GATE_OPEN FAULT_STAGE_EARLY FAULT_BYPASS_LIVE

.PHONY: column-release column-release-faults
column-release: $(COLUMN_RELEASE_SOURCES)
	@echo "column-release: building the bench"
	@mkdir -p $(TOP_UNIT_BUILD)/column_release
	@verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mpa_column_release_tb --Mdir $(TOP_UNIT_BUILD)/column_release \
	  $(COLUMN_RELEASE_SOURCES) $(TOP_CELL_MODELS) > $(TOP_UNIT_BUILD)/column_release/build.log 2>&1 \
	  || { tail -20 $(TOP_UNIT_BUILD)/column_release/build.log; exit 1; }
	@status=0; for seed in $(COLUMN_RELEASE_SEEDS); do \
	  log=$(TOP_UNIT_BUILD)/column_release/seed$$seed.log; \
	  $(TOP_UNIT_BUILD)/column_release/Vmpa_column_release_tb +seed=$$seed > $$log 2>&1; \
	  grep "^column release: [0-9]\|^COLUMN" $$log; grep -q "^COLUMN RELEASE PASS" $$log || status=1; \
	done; exit $$status

column-release-faults: $(COLUMN_RELEASE_SOURCES)
	@status=0; for fault in $(COLUMN_RELEASE_FAULTS); do \
	  dir=$(TOP_UNIT_BUILD)/column_release_$$fault; \
	  echo "column-release-faults: $$fault"; \
	  mkdir -p $$dir; \
	  verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module mpa_column_release_tb --Mdir $$dir -D$$fault \
	    $(COLUMN_RELEASE_SOURCES) $(TOP_CELL_MODELS) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/Vmpa_column_release_tb +seed=1 > $$dir/run.log 2>&1; \
	  grep -m2 "^FAIL" $$dir/run.log; \
	  if grep -q "^COLUMN RELEASE FAIL" $$dir/run.log; then echo "column-release-faults: $$fault caught"; \
	  else echo "column-release-faults: $$fault NOT caught"; status=1; fi; \
	done; exit $$status

# Register crossings under the fabric reset: the top with the loopback
# partition, fabric resets at every phase of the answering sides' transfers.
# Each fault build must fail; a fault that passes fails the target.
REG_CROSSING_BUILD := $(TOP_UNIT_BUILD)/reg_crossing
REG_CROSSING_SOURCES := \
  $(TOP_RTL) \
  rtl/models/core_pll_model.sv \
  $(TOP_UNIT_DIR)/mpa_slice_loopback.sv \
  $(TOP_UNIT_DIR)/mpa_reg_crossing_tb.sv
REG_CROSSING_FAULTS := FAULT_TORN_WRITE FAULT_LOST_REQUEST

.PHONY: reg-crossing reg-crossing-faults
reg-crossing: $(REG_CROSSING_SOURCES)
	@echo "reg-crossing: building the bench"
	@mkdir -p $(REG_CROSSING_BUILD)
	@verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mpa_reg_crossing_tb --Mdir $(REG_CROSSING_BUILD)/obj \
	  $(REG_CROSSING_SOURCES) $(TOP_CELL_MODELS) > $(REG_CROSSING_BUILD)/build.log 2>&1 \
	  || { tail -20 $(REG_CROSSING_BUILD)/build.log; exit 1; }
	@$(REG_CROSSING_BUILD)/obj/Vmpa_reg_crossing_tb > $(REG_CROSSING_BUILD)/run.log 2>&1; \
	grep "^trial\|^register crossings\|^FAIL\|^REG CROSSING" $(REG_CROSSING_BUILD)/run.log | head -60; \
	grep -q "^REG CROSSING PASS" $(REG_CROSSING_BUILD)/run.log

reg-crossing-faults: $(REG_CROSSING_SOURCES)
	@status=0; for fault in $(REG_CROSSING_FAULTS); do \
	  dir=$(REG_CROSSING_BUILD)_$$fault; \
	  echo "reg-crossing-faults: $$fault"; \
	  mkdir -p $$dir; \
	  verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module mpa_reg_crossing_tb --Mdir $$dir -D$$fault \
	    $(REG_CROSSING_SOURCES) $(TOP_CELL_MODELS) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/Vmpa_reg_crossing_tb > $$dir/run.log 2>&1; \
	  grep -m2 "^FAIL" $$dir/run.log; \
	  if grep -q "^REG CROSSING FAIL" $$dir/run.log; then echo "reg-crossing-faults: $$fault caught"; \
	  else echo "reg-crossing-faults: $$fault NOT caught"; status=1; fi; \
	done; exit $$status
