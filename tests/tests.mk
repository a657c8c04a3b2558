# Testbench runs and case files

BENCH_TOP := tsi_indexer_tb
BENCH_RUNS := workload ties back_to_back corner_k reset_core reset_apb key_order apb_regs backpressure single_slice sample_timing pivot_samples
BENCH_PERIOD_NS := 0.889
BENCH_BUILD := $(BUILD)/bench
BENCH_SOURCES = $(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/slice/*.v $(ROOT)/rtl/top/*.v)) \
	$(sort $(wildcard $(ROOT)/tests/models/*.v)) $(ROOT)/tb/tsi_indexer_tb.sv
CASES_DIR := $(ROOT)/tests/cases

SLICE_BENCH_TOP := tsi_slice_tb
SLICE_BENCH_RUNS := workload random-1 random-2 random-3 early_decide-1 early_decide-2 final_drain short_reset ties corner_count \
	backpressure sample_timing
SLICE_BENCH_BUILD := $(BUILD)/slice_bench
SLICE_BENCH_SOURCES = $(sort $(wildcard $(ROOT)/rtl/common/tsi_clock_gate.v $(ROOT)/rtl/common/tsi_sram_*.v \
	$(ROOT)/rtl/slice/*.v)) $(sort $(wildcard $(ROOT)/tests/models/*.v)) $(ROOT)/tb/tsi_slice_tb.sv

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

# Slice testbench runs
slice-sim: $(addprefix slice-sim-,$(SLICE_BENCH_RUNS))
slice-bench: $(addprefix slice-bench-,$(SLICE_BENCH_RUNS))

.PHONY: cases cases-check sim bench slice-sim slice-bench
