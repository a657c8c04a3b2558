# Project checks beside sign-off

include $(ROOT)/tools/checks_sim.mk

CHECKS_BUILD := $(BUILD)/checks
SIGNOFF_BUILD := $(BUILD)/signoff

# Final views of both levels, as each level's whole sign-off run leaves them
FLAT_SLICE_NETLIST ?= $(SIGNOFF_BUILD)/slice/layout/final.v
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_BUILD)/slice/parasitics
FLAT_TOP_NETLIST ?= $(SIGNOFF_BUILD)/indexer/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_BUILD)/indexer/parasitics
FLAT_TOP_SPEF ?=
FLAT_BUILD ?= $(CHECKS_BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Flat timing of both levels, one session for each mode and corner, then the summary
# A session that stops leaves no results, which the summary fails.
define flat_sessions
	@echo "flat: both levels at all eight slices into $(FLAT_BUILD)"
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	@for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "flat: $$mode mode at $$corner"; \
			(cd $(FLAT_BUILD) && ROOT=$(ROOT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD) \
				FLAT_SDC=$(ROOT)/constraints/indexer_$$mode.sdc \
				FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
				FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),$(FLAT_TOP_PARASITICS)/$$corner.spef) \
				FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$$corner.spef \
				$(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1) \
				|| { echo "flat: $$mode mode at $$corner stopped"; tail -3 $(FLAT_BUILD)/$${mode}_$$corner.log; }; \
			grep '^flat: whole design' $(FLAT_BUILD)/$${mode}_$$corner.log || true; \
		done; \
	done
	FLAT_STEP=summary FLAT_OUT=$(FLAT_BUILD) tclsh $(ROOT)/scripts/flat_timing.tcl
endef

flat-timing:
	$(flat_sessions)

# Full clock paths to chosen top ports in flat timing, one mode and corner
# A probe that judges nothing: it shows the clock paths and the reconvergence
# credit behind a value of the flat timing check.
FLAT_PATHS_MODE ?= shift
FLAT_PATHS_CORNER ?= FF
FLAT_PATHS_CHECK ?= hold
FLAT_PATHS_PORTS ?= scan_out[12] scan_out[13] scan_out[14] scan_out[15]
FLAT_PATHS_BUILD ?= $(CHECKS_BUILD)/flat_paths
flat-paths:
	rm -rf $(abspath $(FLAT_PATHS_BUILD))
	mkdir -p $(abspath $(FLAT_PATHS_BUILD))
	cd $(abspath $(FLAT_PATHS_BUILD)) && ROOT=$(ROOT) FLAT_MODE=$(FLAT_PATHS_MODE) FLAT_CORNER=$(FLAT_PATHS_CORNER) \
		FLAT_CHECK=$(FLAT_PATHS_CHECK) FLAT_PORTS="$(FLAT_PATHS_PORTS)" \
		FLAT_SDC=$(ROOT)/constraints/indexer_$(FLAT_PATHS_MODE).sdc \
		FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
		FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_PARASITICS))/$(FLAT_PATHS_CORNER).spef \
		FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_PARASITICS))/$(FLAT_PATHS_CORNER).spef \
		$(PNR_RUN) $(ROOT)/scripts/flat_paths.tcl > $(abspath $(FLAT_PATHS_BUILD))/paths.log 2>&1 \
		|| { tail -3 $(abspath $(FLAT_PATHS_BUILD))/paths.log; exit 1; }
	@grep -c '^flat paths: to ' $(abspath $(FLAT_PATHS_BUILD))/paths.log

# Flat timing before the top is routed, with the top's wires estimated from a placed or globally routed database
FLAT_TOP_STAGE ?= global_route
FLAT_TOP_ESTIMATE ?= $(if $(filter global_route,$(FLAT_TOP_STAGE)),global_routing,placement)
FLAT_ESTIMATE_BUILD := $(CHECKS_BUILD)/flat_estimated
flat-timing-estimated: FLAT_BUILD := $(FLAT_ESTIMATE_BUILD)/timing
flat-timing-estimated: FLAT_TOP_NETLIST := $(FLAT_ESTIMATE_BUILD)/top.v
flat-timing-estimated: FLAT_TOP_SPEF := $(FLAT_ESTIMATE_BUILD)/top.spef
flat-timing-estimated:
	@echo "flat: top parasitics estimated from its $(FLAT_TOP_STAGE) database"
	rm -rf $(FLAT_ESTIMATE_BUILD)
	mkdir -p $(FLAT_ESTIMATE_BUILD)
	cd $(FLAT_ESTIMATE_BUILD) && ROOT=$(ROOT) FLAT_STEP=estimate FLAT_ESTIMATE=$(FLAT_TOP_ESTIMATE) \
		FLAT_TOP_DB=$(INDEXER_BUILD)/$(FLAT_TOP_STAGE).odb SLICE_LEF=$(SLICE_VIEWS)/tsi_slice.lef \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		$(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_ESTIMATE_BUILD)/estimate.log 2>&1 \
		|| { tail -5 $(FLAT_ESTIMATE_BUILD)/estimate.log; exit 1; }
	$(flat_sessions)

# Utilization, threshold mix and IR-drop split
TARGET_SLICE_DEF ?= $(SIGNOFF_BUILD)/slice/layout/final.def
TARGET_SLICE_NETLIST ?= $(SIGNOFF_BUILD)/slice/layout/final.v
TARGET_INDEXER_NETLIST ?= $(SIGNOFF_BUILD)/indexer/layout/final.v
TARGET_SLICE_REPORT ?= $(SIGNOFF_BUILD)/slice/report.json
TARGET_INDEXER_REPORT ?= $(SIGNOFF_BUILD)/indexer/report.json
check-targets:
	@echo "targets: utilization, threshold mix, IR-drop split and slice logic power"
	mkdir -p $(CHECKS_BUILD)/targets
	cd $(CHECKS_BUILD)/targets && ROOT=$(ROOT) TARGET_SLICE_DEF=$(TARGET_SLICE_DEF) \
		TARGET_SLICE_NETLIST=$(TARGET_SLICE_NETLIST) TARGET_INDEXER_NETLIST=$(TARGET_INDEXER_NETLIST) \
		TARGET_SLICE_REPORT=$(TARGET_SLICE_REPORT) TARGET_INDEXER_REPORT=$(TARGET_INDEXER_REPORT) \
		$(PNR_RUN) $(ROOT)/scripts/check_targets.tcl > $(CHECKS_BUILD)/targets/check.log 2>&1; \
		status=$$?; grep '^targets:\|^TARGETS' $(CHECKS_BUILD)/targets/check.log; exit $$status

# Channel widths, pin order and chains of the final indexer layout
FINAL_INDEXER_DEF ?= $(SIGNOFF_BUILD)/indexer/layout/final.def
indexer-final-check:
	@echo "indexer: floorplan check of the final layout"
	mkdir -p $(CHECKS_BUILD)/floorplan
	cd $(CHECKS_BUILD)/floorplan && $(INDEXER_ENV) CHECK_DEF=$(FINAL_INDEXER_DEF) CHECK_LEVEL=indexer \
		CHECK_CHAINS=required $(PNR_RUN) $(ROOT)/scripts/check_floorplan.tcl

# Four-state reset test, with the slice as RTL and as its final netlist
RESET_SLICE_NETLIST ?= $(SIGNOFF_BUILD)/slice/layout/final.v
reset-sim-rtl reset-sim-netlist: reset-sim-%:
	@echo "reset: four-state reset test, slice as $*"
	rm -rf $(CHECKS_BUILD)/reset_$*
	$(ROOT)/scripts/four_state_reset.sh $(CHECKS_BUILD)/reset_$* $(if $(filter netlist,$*),$(RESET_SLICE_NETLIST))
	cd $(ROOT) && $(call four_state_sim_run,$(CHECKS_BUILD)/reset_$*/files.f,$(CHECKS_BUILD)/reset_$*/cache) \
		> $(CHECKS_BUILD)/reset_$*/sim.log 2>&1 || true
	@grep '^reset:' $(CHECKS_BUILD)/reset_$*/sim.log || true
	@grep -qx 'RESET PASS' $(CHECKS_BUILD)/reset_$*/sim.log || { tail -5 $(CHECKS_BUILD)/reset_$*/sim.log; exit 1; }
reset-sim: reset-sim-rtl reset-sim-netlist

# Every check above; run with -k to see them all
checks: check-targets indexer-final-check reset-sim flat-timing

.PHONY: flat-timing flat-paths flat-timing-estimated check-targets indexer-final-check reset-sim reset-sim-rtl reset-sim-netlist checks

# Cells of both levels by class, from synthesis to the final layouts, and the
# hold buffers of the layouts by the endpoint that each protects
# A column can point at a database, a DEF or a netlist.
SIZES_BUILD := $(CHECKS_BUILD)/sizes
SIZES_SLICE_SYNTH ?= $(BUILD)/slice/synth.v
SIZES_SLICE_FINAL ?= $(BUILD)/slice/final.odb
SIZES_TOP_SYNTH ?= $(INDEXER_BUILD)/synth.v
SIZES_TOP_GLOBAL_ROUTE ?= $(INDEXER_BUILD)/global_route.odb
SIZES_TOP_FINAL ?= $(INDEXER_BUILD)/final.odb
sizes:
	@echo "sizes: cells of both levels by class into $(SIZES_BUILD)"
	mkdir -p $(SIZES_BUILD)
	rm -f $(SIZES_BUILD)/sizes.txt $(SIZES_BUILD)/hold_classes.txt
	cd $(SIZES_BUILD) && ROOT=$(ROOT) SIZES_OUT=$(SIZES_BUILD)/sizes.txt SIZES_HOLD_OUT=$(SIZES_BUILD)/hold_classes.txt \
		SLICE_LEF=$(SLICE_VIEWS)/tsi_slice.lef \
		SIZES_SLICE_SYNTH=$(SIZES_SLICE_SYNTH) SIZES_SLICE_FINAL=$(SIZES_SLICE_FINAL) \
		SIZES_TOP_SYNTH=$(SIZES_TOP_SYNTH) SIZES_TOP_GLOBAL_ROUTE=$(SIZES_TOP_GLOBAL_ROUTE) \
		SIZES_TOP_FINAL=$(SIZES_TOP_FINAL) \
		$(PNR_RUN) $(ROOT)/scripts/count_cells.tcl > $(SIZES_BUILD)/count.log 2>&1 \
		|| { grep '^sizes:\|^Error' $(SIZES_BUILD)/count.log; exit 1; }
	@grep '^sizes: counting' $(SIZES_BUILD)/count.log
	@sed -n '/^class/,/^whole design/p' $(SIZES_BUILD)/sizes.txt
	@echo
	@sed -n '/^class/,$$p' $(SIZES_BUILD)/hold_classes.txt

.PHONY: sizes
