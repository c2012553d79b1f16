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

# run every unit bench
units: unit-crc unit-slice unit-top ref-test

# Run the checks of every landing, up to three steps at a time: the two
# sign-off runs side by side, and the layout steps beside them.
ci:
	rm -rf build/ci
	@status=0; $(MAKE) --no-print-directory -k -j 3 ci-all || status=$$?; \
	echo "ci: seconds by step"; cat build/ci/times.txt; \
	if [ $$status -ne 0 ]; then echo "ci: FAILED"; else echo "ci: passed"; fi; exit $$status
