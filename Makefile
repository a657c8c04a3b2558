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

# Checks of every landing
test:
	bash scripts/ci_checks.sh

.PHONY: test
