# Hand-off views

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Flat timing reports at every instance, and the port budgets
handoff_flat_files := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS_setup_paths.rpt $(mode)_SS_setup_endpoints.rpt \
	$(foreach corner,SS FF,$(mode)_$(corner)_hold_paths.rpt $(mode)_$(corner)_hold_endpoints.rpt $(mode)_$(corner).tsv \
	$(mode)_$(corner)_top_ports.tsv)) \
	summary.txt ports.txt
handoff_spef = $(foreach corner,SS TT FF,$(SIGNOFF_BUILD)/$(1)/parasitics/$(corner).spef)

# The top's views come from the ECO revision's layout, whose outline, pins and base layers are the base's
HANDOFF_TOP_SIGNOFF := indexer_query_cycles
HANDOFF_TOP_GDS := $(QUERY_CYCLES)/eco.gds
HANDOFF_TOP_NETLIST := $(QUERY_CYCLES)/eco.v
HANDOFF_TOP_ODB := $(QUERY_CYCLES)/eco.odb
HANDOFF_FLAT := $(CHECKS_BUILD)/flat_query_cycles

# Views copied as built, each as view=source
handoff_copies := slice/tsi_slice.gds=$(SLICE_BUILD)/final.gds \
	slice/tsi_slice.lef=$(SLICE_BUILD)/abstract/tsi_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),slice/tsi_slice_$(corner).lib=$(SLICE_BUILD)/abstract/tsi_slice_$(corner).lib) \
	slice/tsi_slice.v=$(SLICE_BUILD)/final.v \
	$(foreach corner,SS FF,slice/tsi_slice_$(corner).spef=$(SIGNOFF_BUILD)/slice/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),slice/tsi_slice_$(mode).sdc=$(ROOT)/constraints/slice_$(mode).sdc) \
	indexer/tsi_indexer.gds=$(HANDOFF_TOP_GDS) \
	indexer/tsi_indexer.v=$(HANDOFF_TOP_NETLIST) \
	$(foreach corner,SS FF,indexer/tsi_indexer_$(corner).spef=$(SIGNOFF_BUILD)/$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),indexer/tsi_indexer_$(mode).sdc=$(ROOT)/constraints/indexer_$(mode).sdc) \
	$(foreach mode,$(HANDOFF_MODES),indexer/tsi_indexer_context_$(mode).sdc=$(ROOT)/constraints/indexer_context_$(mode).sdc) \
	$(foreach file,$(handoff_flat_files),flat/$(file)=$(HANDOFF_FLAT)/$(file))
handoff_views := $(foreach copy,$(handoff_copies),$(firstword $(subst =, ,$(copy)))) indexer/tsi_indexer.lef \
	$(foreach corner,$(HANDOFF_CORNERS),indexer/tsi_indexer_$(corner).lib)

# Copy the views, write the indexer's own, then check them all and write the manifest
# A missing source is only reported here, so that the check lists every missing view at once. The indexer's
# timing model is written without input drivers, because write_timing_model adds the clock port's driver to every
# arc and so hides hold at the attention core.
define handoff_recipe
	@echo "handoff: views into $(HANDOFF_BUILD)"
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(addprefix $(HANDOFF_BUILD)/,slice indexer flat work)
	@for copy in $(handoff_copies); do \
		source=$${copy#*=}; \
		if [ -f $$source ]; then cp $$source $(HANDOFF_BUILD)/$${copy%%=*}; else echo "handoff: no $$source"; fi; \
	done
	grep -v '^ *set_driving_cell ' $(ROOT)/constraints/indexer_func.sdc > $(HANDOFF_BUILD)/work/indexer_func_undriven.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: indexer views at the $$corner corner"; \
		spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
		cd $(HANDOFF_BUILD)/work && ROOT=$(ROOT) FLOW_CORNERS=$$corner VIEWS_NETLIST=$(HANDOFF_TOP_NETLIST) \
			INDEXER_SDC=$(HANDOFF_BUILD)/work/indexer_func_undriven.sdc HANDOFF_INDEXER=$(HANDOFF_BUILD)/indexer \
			SLICE_NETLIST=$(SLICE_BUILD)/final.v SLICE_SPEF=$(SIGNOFF_BUILD)/slice/parasitics/$$spef.spef \
			TOP_SPEF=$(SIGNOFF_BUILD)/$(HANDOFF_TOP_SIGNOFF)/parasitics/$$spef.spef \
			$(PNR_RUN) $(ROOT)/flow/indexer/views.tcl > indexer_$$corner.log 2>&1 \
			|| { tail -20 indexer_$$corner.log; exit 1; }; \
	done
	cd $(HANDOFF_BUILD)/work && ROOT=$(ROOT) VIEWS_ODB=$(HANDOFF_TOP_ODB) HANDOFF_INDEXER=$(HANDOFF_BUILD)/indexer \
		SLICE_LEF=$(SLICE_VIEWS)/tsi_slice.lef $(PNR_RUN) $(ROOT)/flow/indexer/views_lef.tcl > indexer_lef.log 2>&1 \
		|| { tail -20 indexer_lef.log; exit 1; }
	mkdir -p $(HANDOFF_BUILD)/work/base
	cd $(HANDOFF_BUILD)/work && ROOT=$(ROOT) VIEWS_ODB=$(INDEXER_BUILD)/final.odb HANDOFF_INDEXER=$(HANDOFF_BUILD)/work/base \
		SLICE_LEF=$(SLICE_VIEWS)/tsi_slice.lef $(PNR_RUN) $(ROOT)/flow/indexer/views_lef.tcl > base_lef.log 2>&1 \
		|| { tail -20 base_lef.log; exit 1; }
	cmp $(HANDOFF_BUILD)/work/base/tsi_indexer.lef $(HANDOFF_BUILD)/indexer/tsi_indexer.lef \
		&& echo "handoff: the top's LEF equals the base layout's" \
		|| { echo "handoff: the top's LEF differs from the base layout's"; exit 1; }
	$(ROOT)/scripts/check_handoff.sh $(HANDOFF_BUILD) $(handoff_views)
endef

handoff: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/abstract/tsi_slice.lef $(INDEXER_BUILD)/final.gds $(HANDOFF_TOP_GDS) \
	$(call handoff_spef,slice) $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF)) $(addprefix $(HANDOFF_FLAT)/,$(handoff_flat_files))
	$(handoff_recipe)

# The same views from the files as they stand, without rebuilding any
handoff-views:
	$(handoff_recipe)

# Whole sign-off run of a level, for its extracted parasitics
# The verdict is judged by make signoff, so a run that is not signed off still hands over its parasitics.
define handoff_signoff
	@echo "handoff: whole sign-off run of $(1)"
	$(SIGNOFF) run signoff/$(1).toml > $(BUILD)/signoff_$(1).log 2>&1 || true
	@tail -1 $(BUILD)/signoff_$(1).log
endef
$(call handoff_spef,slice) &: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/abstract/tsi_slice.lef
	$(call handoff_signoff,slice)
$(call handoff_spef,indexer) &: $(INDEXER_BUILD)/final.gds $(call handoff_spef,slice)
	$(call handoff_signoff,indexer)
$(call handoff_spef,$(HANDOFF_TOP_SIGNOFF)) &: $(HANDOFF_TOP_GDS) $(call handoff_spef,slice)
	$(call handoff_signoff,$(HANDOFF_TOP_SIGNOFF))

# Flat timing of the signed-off layouts
# Its verdict is judged by make signoff too. A run that stops leaves reports missing, which the view check fails.
$(addprefix $(FLAT_BUILD)/,$(handoff_flat_files)) &: $(call handoff_spef,slice) $(call handoff_spef,indexer)
	$(MAKE) --no-print-directory flat-timing || echo "handoff: flat timing not passed, see $(FLAT_BUILD)/summary.txt"
$(addprefix $(HANDOFF_FLAT)/,$(handoff_flat_files)) &: $(call handoff_spef,slice) $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF))
	$(MAKE) --no-print-directory query-cycles-flat-timing \
		|| echo "handoff: flat timing not passed, see $(HANDOFF_FLAT)/summary.txt"

.PHONY: handoff handoff-views

# Indexer views with their context constraints against flat timing
# A wrapper holds the indexer's timing view and takes the indexer's own port
# budgets, drivers and loads, then the context constraints. Every top port is
# compared with the flat run, one session a mode and corner. A session that
# stops leaves no results, which the comparison fails.
CONTEXT_BUILD ?= $(CHECKS_BUILD)/context
CONTEXT_VIEWS ?= $(HANDOFF_BUILD)/indexer
CONTEXT_SDC_DIR ?= $(CONTEXT_VIEWS)
CONTEXT_FLAT ?= $(HANDOFF_BUILD)/flat
CONTEXT_DIFFERENCES ?= $(ROOT)/constraints/indexer_context_differences.txt
context-check:
	@echo "context: indexer views against flat timing into $(CONTEXT_BUILD)"
	rm -rf $(CONTEXT_BUILD)
	mkdir -p $(CONTEXT_BUILD)
	@for mode in $(HANDOFF_MODES); do \
		for corner in SS FF; do \
			echo "context: $$mode mode at $$corner"; \
			view=$(CONTEXT_VIEWS)/tsi_indexer_$$(case $$corner in SS) echo slow;; FF) echo fast;; esac).lib; \
			(cd $(CONTEXT_BUILD) && ROOT=$(ROOT) CONTEXT_MODE=$$mode CONTEXT_CORNER=$$corner CONTEXT_OUT=$(CONTEXT_BUILD) \
				CONTEXT_VIEW=$$view CONTEXT_LEF=$(CONTEXT_VIEWS)/tsi_indexer.lef \
				CONTEXT_NETLIST=$(CONTEXT_VIEWS)/tsi_indexer.v CONTEXT_BUDGETS=$(CONTEXT_VIEWS)/tsi_indexer_$$mode.sdc \
				CONTEXT_SDC=$(CONTEXT_SDC_DIR)/tsi_indexer_context_$$mode.sdc \
				CONTEXT_ARRIVALS=$(CONTEXT_FLAT)/$${mode}_$${corner}_top_ports.tsv \
				$(PNR_RUN) $(ROOT)/scripts/context_check.tcl > $(CONTEXT_BUILD)/$${mode}_$$corner.log 2>&1) \
				|| { echo "context: $$mode mode at $$corner stopped"; tail -3 $(CONTEXT_BUILD)/$${mode}_$$corner.log; }; \
		done; \
	done
	CONTEXT_STEP=compare CONTEXT_OUT=$(CONTEXT_BUILD) FLAT_OUT=$(CONTEXT_FLAT) \
		CONTEXT_DIFFERENCES=$(CONTEXT_DIFFERENCES) tclsh $(ROOT)/scripts/context_check.tcl

.PHONY: context-check
