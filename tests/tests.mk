# Testbench runs and case files

BENCH_TOP := tsi_indexer_tb
BENCH_RUNS := workload ties back_to_back corner_k reset_core reset_apb key_order apb_regs backpressure single_slice sample_timing pivot_samples
BENCH_PERIOD_NS := 0.889
BENCH_BUILD := $(BUILD)/bench
BENCH_SOURCES = $(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/slice/*.v $(ROOT)/rtl/top/*.v)) \
	$(sort $(wildcard $(ROOT)/tests/models/*.v)) $(ROOT)/tb/tsi_indexer_tb.sv
CASES_DIR := $(ROOT)/tests/cases

include $(ROOT)/tools/sim.mk

# Regenerate the case files from the reference model
cases:
	python3 $(ROOT)/tests/gen_cases.py --out $(CASES_DIR)

# Check that the committed case files match the model
cases-check:
	@rm -rf $(BENCH_BUILD)/cases
	python3 $(ROOT)/tests/gen_cases.py --out $(BENCH_BUILD)/cases
	diff -r -q $(CASES_DIR) $(BENCH_BUILD)/cases

# Every run in the four-state simulator, then in the two-state build
sim: $(addprefix sim-,$(BENCH_RUNS))
bench: $(addprefix bench-,$(BENCH_RUNS))

.PHONY: cases cases-check sim bench
