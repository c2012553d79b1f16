# CRC32c unit tests

CRC_UNIT_BUILD := build/crc
CRC_UNIT_DIR := tests/unit/crc
CRC_CASES_DIR := tests/cases/crc
CRC_UNIT_VECTORS := step stream fold identity multiply
CRC_UNIT_SOURCES := \
  rtl/pkg/mpa_pkg.sv \
  rtl/slice/mpa_crc32c_pkg.sv \
  rtl/slice/mpa_crc32c_multiply.sv \
  rtl/slice/mpa_crc32c_step.sv \
  rtl/slice/mpa_crc32c_fold.sv \
  $(CRC_UNIT_DIR)/mpa_crc32c_unit_tb.sv

.PHONY: unit-crc unit-crc-vectors

# check the committed vectors, build and run
unit-crc: $(CRC_UNIT_SOURCES)
	@echo "unit-crc: regenerating vectors into $(CRC_UNIT_BUILD)/vectors"
	python3 $(CRC_UNIT_DIR)/gen_crc_vectors.py --out $(CRC_UNIT_BUILD)/vectors
	@for name in $(CRC_UNIT_VECTORS); do \
	  cmp $(CRC_UNIT_BUILD)/vectors/$${name}_vectors.hex $(CRC_CASES_DIR)/$${name}_vectors.hex || \
	    { echo "unit-crc: $(CRC_CASES_DIR)/$${name}_vectors.hex is stale, run make unit-crc-vectors"; exit 1; }; \
	done
	@echo "unit-crc: building the testbench"
	verilator --binary --timing --assert --build-jobs 4 --timescale 1ns/1ps -Wno-fatal \
	  --top-module mpa_crc32c_unit_tb --Mdir $(CRC_UNIT_BUILD)/obj $(CRC_UNIT_SOURCES)
	@echo "unit-crc: running"
	$(CRC_UNIT_BUILD)/obj/Vmpa_crc32c_unit_tb

# rewrite the committed vectors
unit-crc-vectors:
	python3 $(CRC_UNIT_DIR)/gen_crc_vectors.py --out $(CRC_CASES_DIR)
