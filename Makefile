# Penobscot-TSI build

.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include tools/tools.mk
include flow/slice.mk
include flow/indexer.mk
include flow/eco.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/handoff.mk

help:
	@echo "make test       checks run by CI"
	@echo "make sim        testbench runs in the simulator"
	@echo "make slice      slice through placement"
	@echo "make indexer    indexer through placement"
	@echo "make signoff    every level to GDS, then sign-off"
	@echo "make handoff    hand-off views of both levels into build/handoff"

.PHONY: help

# Floorplan and scan targets of the placed slice
slice-check: $(SLICE_BUILD)/place.odb
	@echo "slice: floorplan check"
	cd $(SLICE_BUILD) && ROOT=$(ROOT) CHECK_DEF=$(SLICE_BUILD)/place.def CHECK_LEVEL=slice \
		$(PNR_RUN) $(ROOT)/scripts/check_floorplan.tcl

# Checks of every landing
test:
	bash scripts/ci_checks.sh

.PHONY: test slice-check

# Every level to GDS with the ECO revision's top, then sign-off and the project's own checks
# The slice is built in a make call of its own, because the top's synthesis
# takes the slice's timing view once it exists, and a stamp read before it
# existed would build the top a second time. Sign-off runs one level at a time,
# because a whole run of the top takes most of the machine's memory, and each
# run holds the release bars. Every step runs, and the count of failed steps
# decides the result.
SIGNOFF := signoff
signoff:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory indexer-gds
	@failed=0; \
	echo "signoff: query-cycles-eco"; \
	$(MAKE) --no-print-directory query-cycles-eco > $(BUILD)/signoff_query-cycles-eco.log 2>&1 \
		|| { failed=$$((failed + 1)); echo "signoff: query-cycles-eco FAILED"; tail -5 $(BUILD)/signoff_query-cycles-eco.log; }; \
	for level in slice indexer indexer_query_cycles; do \
		echo "signoff: whole run of $$level"; \
		$(SIGNOFF) run signoff/$$level.toml --release > $(BUILD)/signoff_$$level.log 2>&1; \
		tail -1 $(BUILD)/signoff_$$level.log; \
		grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$level.log || failed=$$((failed + 1)); \
	done; \
	for step in slice-scan-shift indexer-scan-shift slice-equiv-final indexer-equiv check-targets \
		indexer-final-check reset-sim flat-timing slice-trial-eco indexer-trial-eco \
		query-cycles-scan-shift query-cycles-equiv query-cycles-final-check query-cycles-flat-timing; do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step > $(BUILD)/signoff_$$step.log 2>&1 \
			&& echo "signoff: $$step passed" \
			|| { failed=$$((failed + 1)); echo "signoff: $$step FAILED"; tail -5 $(BUILD)/signoff_$$step.log; }; \
	done; \
	echo "signoff: $$failed steps not passed"; \
	test $$failed -eq 0

.PHONY: signoff
