# Penobscot-TSI build

.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include tools/tools.mk
include flow/slice.mk
include flow/indexer.mk
include tests/tests.mk

help:
	@echo "make test       checks run by CI"
	@echo "make sim        testbench runs in the simulator"
	@echo "make slice      slice through placement"
	@echo "make indexer    indexer through placement"
	@echo "make signoff    every level to GDS, then sign-off"

.PHONY: help

# Floorplan and scan targets of the placed slice
slice-check: $(BUILD)/slice/place.odb
	@echo "slice: floorplan check"
	cd $(BUILD)/slice && ROOT=$(ROOT) CHECK_DEF=$(BUILD)/slice/place.def CHECK_LEVEL=slice \
		$(PNR_RUN) $(ROOT)/scripts/check_floorplan.tcl

# Checks of every landing
test:
	bash scripts/ci_checks.sh

.PHONY: test slice-check
