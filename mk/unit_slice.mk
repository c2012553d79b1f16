# Slice smoke test and lint

SLICE_UNIT_BUILD := build/slice
SLICE_UNIT_DIR := tests/unit/slice
SLICE_MACROS := $(FLOW_HOME)/platforms/asap7/verilog
SLICE_CELL_MODEL := $(SLICE_MACROS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLICE_CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
SLICE_RTL := \
  rtl/pkg/mpa_pkg.sv \
  rtl/slice/mpa_crc32c_pkg.sv \
  rtl/slice/mpa_slice_pkg.sv \
  rtl/common/mpa_clock_gate.sv \
  rtl/common/mpa_sram_64x256.sv \
  rtl/common/mpa_sram_256x64.sv \
  rtl/common/mpa_sram_256x128.sv \
  rtl/slice/mpa_crc32c_step.sv \
  rtl/slice/mpa_crc32c_multiply.sv \
  rtl/slice/mpa_crc32c_fold.sv \
  rtl/slice/mpa_ingress_buffer.sv \
  rtl/slice/mpa_serialiser.sv \
  rtl/slice/mpa_marker_strip.sv \
  rtl/slice/mpa_fpdu_delineator.sv \
  rtl/slice/mpa_crc_engine.sv \
  rtl/slice/mpa_packer.sv \
  rtl/slice/mpa_state_writeback.sv \
  rtl/slice/mpa_token_queue.sv \
  rtl/slice/mpa_hole_list_manager.sv \
  rtl/slice/mpa_marker_locator.sv \
  rtl/slice/mpa_context_lookup.sv \
  rtl/slice/mpa_event_port.sv \
  rtl/slice/mpa_register_port.sv \
  rtl/slice/mpa_slice.sv
SLICE_MODELS := \
  $(SLICE_CELL_MODEL) \
  rtl/models/fakeram7_64x256.sv \
  $(SLICE_UNIT_BUILD)/models/fakeram_256x64.v \
  $(SLICE_UNIT_BUILD)/models/fakeram_256x128.v
SLICE_WIDTHS := 8 12 16

.PHONY: unit-slice unit-slice-widths lint-slice

# The kit's models OR a write into the old word. Run copies that replace it.
$(SLICE_UNIT_BUILD)/models/%.v: $(SLICE_MACROS)/%.v
	@mkdir -p $(dir $@)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	@grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "unit-slice: write fix not applied to $@"; exit 1; }

# build and run at the package's width
unit-slice: $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_UNIT_DIR)/mpa_slice_unit_tb.sv
	@echo "unit-slice: building the testbench"
	verilator --binary --timing --assert --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mpa_slice_unit_tb --Mdir $(SLICE_UNIT_BUILD)/obj \
	  $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_UNIT_DIR)/mpa_slice_unit_tb.sv
	@echo "unit-slice: running"
	$(SLICE_UNIT_BUILD)/obj/Vmpa_slice_unit_tb | tee $(SLICE_UNIT_BUILD)/unit_slice.log
	@grep -q '^BENCH PASS' $(SLICE_UNIT_BUILD)/unit_slice.log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SLICE_UNIT_BUILD)/unit_slice.log \
	  || { echo "unit-slice: failed"; exit 1; }

# build and run at every candidate width, on copies of the package
unit-slice-widths: $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_UNIT_DIR)/mpa_slice_unit_tb.sv
	@for width in $(SLICE_WIDTHS); do \
	  echo "unit-slice: width $$width"; \
	  mkdir -p $(SLICE_UNIT_BUILD)/width$$width; \
	  sed -e "s/DATAPATH_BYTES = [0-9]*;/DATAPATH_BYTES = $$width;/" rtl/pkg/mpa_pkg.sv \
	    > $(SLICE_UNIT_BUILD)/width$$width/mpa_pkg.sv; \
	  verilator --binary --timing --assert --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mpa_slice_unit_tb --Mdir $(SLICE_UNIT_BUILD)/width$$width/obj \
	    $(SLICE_UNIT_BUILD)/width$$width/mpa_pkg.sv $(filter-out rtl/pkg/mpa_pkg.sv,$(SLICE_RTL)) \
	    $(SLICE_MODELS) $(SLICE_UNIT_DIR)/mpa_slice_unit_tb.sv > $(SLICE_UNIT_BUILD)/width$$width/build.log 2>&1 \
	    || { echo "unit-slice: width $$width build failed"; tail -n 20 $(SLICE_UNIT_BUILD)/width$$width/build.log; exit 1; }; \
	  $(SLICE_UNIT_BUILD)/width$$width/obj/Vmpa_slice_unit_tb > $(SLICE_UNIT_BUILD)/width$$width/run.log; \
	  grep 'FIGURE\|BENCH' $(SLICE_UNIT_BUILD)/width$$width/run.log; \
	  grep -q '^BENCH PASS' $(SLICE_UNIT_BUILD)/width$$width/run.log \
	    && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SLICE_UNIT_BUILD)/width$$width/run.log \
	    || { echo "unit-slice: width $$width failed"; exit 1; }; \
	done

# lint every unit, and read the slice into synthesis's front end
lint-slice: $(SLICE_RTL)
	@echo "lint-slice: verilator"
	verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN $(SLICE_UNIT_DIR)/mpa_slice_lint.vlt --top-module mpa_slice \
	  $(SLICE_RTL) $(SLICE_CELL_MODEL) rtl/models/fakeram7_64x256.sv $(SLICE_MACROS)/fakeram_256x64.v $(SLICE_MACROS)/fakeram_256x128.v
	@echo "lint-slice: yosys"
	@mkdir -p $(SLICE_UNIT_BUILD)
	yosys -q -l $(SLICE_UNIT_BUILD)/yosys_read.log -p "read_liberty -lib $(SLICE_CELL_LIBERTY); read_slang $(SLICE_RTL) rtl/models/fakeram7_64x256.sv \
	  $(SLICE_MACROS)/fakeram_256x64.v $(SLICE_MACROS)/fakeram_256x128.v --top mpa_slice; hierarchy -check"
