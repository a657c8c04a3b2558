# Simulator command lines for the testbench

ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

SIM ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
BENCH_VERILATOR ?= verilator
BENCH_BINARY := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

# Pass a run when its last line of bench output says so
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

$(BENCH_BUILD)/sources.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

# Four-state run: poppy compiles and runs in one call, keeping its work in a cache
sim-%: $(BENCH_BUILD)/sources.f
	@echo "sim: run $*"
	cd $(ROOT) && $(SIM) sim -f $(BENCH_BUILD)/sources.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
		--timescale 1ns/1ps --threads $(SIM_THREADS) --cache $(BENCH_BUILD)/poppy \
		+test=$* +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/sim-$*.log
	@$(call bench_verdict,$(BENCH_BUILD)/sim-$*.log) || { grep -m 20 -E '^ERROR|%Error|[Aa]ssert' $(BENCH_BUILD)/sim-$*.log; exit 1; }

# Two-state build, as the sign-off bench check builds it
$(BENCH_BINARY): $(BENCH_SOURCES)
	@echo "bench: building the two-state testbench"
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
		--top-module $(BENCH_TOP) -Mdir $(@D) -o $(@F) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

bench-%: $(BENCH_BINARY)
	@echo "bench: run $*"
	cd $(ROOT) && $(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/bench-$*.log
	@$(call bench_verdict,$(BENCH_BUILD)/bench-$*.log) || { grep -m 20 -E '^ERROR|%Error|[Aa]ssert' $(BENCH_BUILD)/bench-$*.log; exit 1; }

# Four-state run of the ECO revision's testbench on the patched copies
query_cycles_bench_sources = $(sort $(wildcard $(QUERY_CYCLES)/rtl/common/*.v $(QUERY_CYCLES)/rtl/slice/*.v \
	$(QUERY_CYCLES)/rtl/top/*.v)) $(sort $(wildcard $(ROOT)/tests/models/*.v)) $(QUERY_CYCLES)/tb/tsi_indexer_tb.sv
query-cycles-sim-%: $(QUERY_CYCLES)/rtl.stamp
	@echo "sim: ECO revision, run $*"
	@mkdir -p $(QUERY_CYCLES)/sim
	printf '%s\n' $(query_cycles_bench_sources) > $(QUERY_CYCLES)/sim/sources.f
	cd $(ROOT) && $(SIM) sim -f $(QUERY_CYCLES)/sim/sources.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
		--timescale 1ns/1ps --threads $(SIM_THREADS) --cache $(QUERY_CYCLES)/sim/poppy \
		+test=$(subst +, +,$*) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(QUERY_CYCLES)/sim/sim-$*.log
	@$(call bench_verdict,$(QUERY_CYCLES)/sim/sim-$*.log) || { grep -m 20 -E '^ERROR|%Error|[Aa]ssert' $(QUERY_CYCLES)/sim/sim-$*.log; exit 1; }

# Slice testbench: a run name is the test, then the seed after a dash (random-2)
slice_bench_args = +test=$(word 1,$(subst -, ,$(1))) $(addprefix +seed=,$(word 2,$(subst -, ,$(1))))
SLICE_BENCH_BINARY := $(SLICE_BENCH_BUILD)/verilator/V$(SLICE_BENCH_TOP)

$(SLICE_BENCH_BUILD)/sources.f: $(SLICE_BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_BENCH_SOURCES) > $@

# Four-state run of the slice testbench
slice-sim-%: $(SLICE_BENCH_BUILD)/sources.f
	@echo "sim: slice run $*"
	cd $(ROOT) && $(SIM) sim -f $(SLICE_BENCH_BUILD)/sources.f --top $(SLICE_BENCH_TOP) --seed $(SIM_SEED) \
		--timescale 1ns/1ps --threads $(SIM_THREADS) --cache $(SLICE_BENCH_BUILD)/poppy \
		$(call slice_bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SLICE_BENCH_BUILD)/sim-$*.log
	@$(call bench_verdict,$(SLICE_BENCH_BUILD)/sim-$*.log) || { grep -m 20 -E '^ERROR|%Error|[Aa]ssert' $(SLICE_BENCH_BUILD)/sim-$*.log; exit 1; }

# Two-state build of the slice testbench, as the sign-off bench check builds it
$(SLICE_BENCH_BINARY): $(SLICE_BENCH_SOURCES)
	@echo "bench: building the slice testbench"
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
		--top-module $(SLICE_BENCH_TOP) -Mdir $(@D) -o $(@F) $(SLICE_BENCH_SOURCES) > $(@D)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

slice-bench-%: $(SLICE_BENCH_BINARY)
	@echo "bench: slice run $*"
	cd $(ROOT) && $(SLICE_BENCH_BINARY) $(call slice_bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
		| tee $(SLICE_BENCH_BUILD)/bench-$*.log
	@$(call bench_verdict,$(SLICE_BENCH_BUILD)/bench-$*.log) || { grep -m 20 -E '^ERROR|%Error|[Aa]ssert' $(SLICE_BENCH_BUILD)/bench-$*.log; exit 1; }

endif
