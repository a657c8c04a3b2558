# Indexer flow

INDEXER_BUILD := $(BUILD)/indexer
SLICE_VIEWS ?= $(BUILD)/slice/abstract
INDEXER_ENV = ROOT=$(ROOT) INDEXER_RESULTS=$(INDEXER_BUILD) \
	INDEXER_SDC=$(ROOT)/constraints/indexer_func.sdc INDEXER_NETLIST=$(INDEXER_BUILD)/synth.v \
	INTERFACE_DOC=$(ROOT)/doc/interface.rst FLOW_CORNERS="slow fast" \
	SLICE_LEF=$(SLICE_VIEWS)/tsi_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS)/tsi_slice_slow.lib \
	SLICE_LIB_FAST=$(SLICE_VIEWS)/tsi_slice_fast.lib PNR_HOOKS=$(ROOT)/tools/indexer_pnr_hooks.tcl

indexer_rtl = $(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/top/*.v)) $(ROOT)/rtl/slice/tsi_slice.v
indexer_synth_inputs = $(indexer_rtl) $(ROOT)/constraints/indexer_func.sdc $(ROOT)/tools/synth.tcl \
	$(ROOT)/tools/tools.mk $(wildcard $(BUILD)/slice/abstract/tsi_slice_slow.lib)
indexer_flow_inputs = $(ROOT)/flow/common/setup.tcl $(ROOT)/flow/indexer/setup.tcl \
	$(ROOT)/flow/indexer/design.tcl $(ROOT)/tools/pnr_hooks.tcl $(ROOT)/tools/indexer_pnr_hooks.tcl \
	$(ROOT)/constraints/indexer_func.sdc \
	$(SLICE_VIEWS)/tsi_slice.lef $(SLICE_VIEWS)/tsi_slice_slow.lib $(SLICE_VIEWS)/tsi_slice_fast.lib
indexer_floorplan_inputs = $(INDEXER_BUILD)/synth.stamp $(indexer_flow_inputs) \
	$(ROOT)/flow/indexer/floorplan.tcl $(ROOT)/flow/indexer/pins.tcl $(ROOT)/flow/indexer/pin_order.tcl \
	$(ROOT)/doc/interface.rst
indexer_pdn_inputs = $(INDEXER_BUILD)/floorplan.stamp $(ROOT)/flow/indexer/pdn.tcl
indexer_place_inputs = $(INDEXER_BUILD)/pdn.stamp $(ROOT)/flow/indexer/place.tcl $(ROOT)/flow/common/spares.tcl

$(eval $(call content_stamp,$(INDEXER_BUILD)/synth.stamp,$(indexer_synth_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/floorplan.stamp,$(indexer_floorplan_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/pdn.stamp,$(indexer_pdn_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/place.stamp,$(indexer_place_inputs)))

# The slice's views come from its own flow unless SLICE_VIEWS names others
$(BUILD)/slice/abstract/tsi_slice_slow.lib $(BUILD)/slice/abstract/tsi_slice_fast.lib \
	$(BUILD)/slice/abstract/tsi_slice_slow_insertion.txt $(BUILD)/slice/abstract/tsi_slice_fast_insertion.txt: \
	$(BUILD)/slice/abstract/tsi_slice.lef

# Synthesis with the slice as a box
$(INDEXER_BUILD)/synth.v: $(INDEXER_BUILD)/synth.stamp
	@echo "indexer: synthesis"
	cd $(ROOT) && $(SYNTH_RUN) indexer $(INDEXER_BUILD)/synth > $(INDEXER_BUILD)/synth.log 2>&1 \
		|| { tail -20 $(INDEXER_BUILD)/synth.log; exit 1; }
	cp $(INDEXER_BUILD)/synth/synth.v $@

# Floorplan, slices, taps and pins
$(INDEXER_BUILD)/floorplan.odb: $(INDEXER_BUILD)/floorplan.stamp $(INDEXER_BUILD)/synth.v
	@echo "indexer: floorplan"
	cd $(INDEXER_BUILD) && $(INDEXER_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/floorplan.tcl \
		> floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }

# Power grid
$(INDEXER_BUILD)/pdn.odb: $(INDEXER_BUILD)/pdn.stamp $(INDEXER_BUILD)/floorplan.odb
	@echo "indexer: power grid"
	cd $(INDEXER_BUILD) && $(INDEXER_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/pdn.tcl \
		> pdn.log 2>&1 || { tail -20 pdn.log; exit 1; }

# Global placement, repair and a trial global route
$(INDEXER_BUILD)/place.odb: $(INDEXER_BUILD)/place.stamp $(INDEXER_BUILD)/pdn.odb
	@echo "indexer: placement"
	cd $(INDEXER_BUILD) && $(INDEXER_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/place.tcl \
		> place.log 2>&1 || { tail -20 place.log; exit 1; }
	@cat $(INDEXER_BUILD)/reports/place_summary.txt

# Pictures of the placed indexer and its congestion
indexer-images: $(INDEXER_BUILD)/place.odb
	@echo "indexer: pictures"
	cd $(INDEXER_BUILD) && $(INDEXER_ENV) INDEXER_IMAGES=$(ROOT)/doc/images \
		$(VIEWER_RUN) -exit $(ROOT)/flow/indexer/images.tcl > images.log 2>&1 || { tail -20 images.log; exit 1; }

# Floorplan and scan targets of the placed indexer
indexer-check: $(INDEXER_BUILD)/place.odb
	@echo "indexer: floorplan check"
	cd $(INDEXER_BUILD) && $(INDEXER_ENV) CHECK_DEF=$(INDEXER_BUILD)/place.def CHECK_LEVEL=indexer \
		$(PNR_RUN) $(ROOT)/scripts/check_floorplan.tcl

indexer-synth: $(INDEXER_BUILD)/synth.v
indexer-floorplan: $(INDEXER_BUILD)/floorplan.odb
indexer-pdn: $(INDEXER_BUILD)/pdn.odb
indexer-place: $(INDEXER_BUILD)/place.odb
indexer: indexer-place

.PHONY: indexer indexer-synth indexer-floorplan indexer-pdn indexer-place indexer-images indexer-check

# Back end: scan, clock trees, routing, fill, GDS
INDEXER_BACKEND_ENV = $(INDEXER_ENV) PNR_HOOKS=$(ROOT)/tools/indexer_backend_hooks.tcl \
	INDEXER_SHIFT_SDC=$(ROOT)/constraints/indexer_shift.sdc
indexer_backend_inputs = $(indexer_flow_inputs) $(ROOT)/tools/indexer_backend_hooks.tcl
indexer_scan_inputs = $(INDEXER_BUILD)/place.stamp $(indexer_backend_inputs) $(ROOT)/flow/indexer/scan.tcl
indexer_cts_inputs = $(INDEXER_BUILD)/scan.stamp $(indexer_backend_inputs) $(ROOT)/flow/indexer/cts.tcl \
	$(ROOT)/flow/common/scan_order.tcl $(ROOT)/flow/common/spares.tcl \
	$(ROOT)/flow/indexer/clock_balance.tcl $(SLICE_VIEWS)/tsi_slice_slow_insertion.txt $(SLICE_VIEWS)/tsi_slice_fast_insertion.txt
indexer_global_route_inputs = $(INDEXER_BUILD)/cts.stamp $(indexer_backend_inputs) \
	$(ROOT)/flow/indexer/global_route.tcl $(ROOT)/flow/indexer/clock_balance.tcl
indexer_route_inputs = $(INDEXER_BUILD)/global_route.stamp $(indexer_backend_inputs) $(ROOT)/flow/indexer/route.tcl
indexer_finish_inputs = $(INDEXER_BUILD)/route.stamp $(indexer_backend_inputs) $(ROOT)/flow/indexer/finish.tcl $(ROOT)/flow/indexer/thresholds.tcl \
	$(ROOT)/flow/indexer/clock_balance.tcl $(ROOT)/flow/indexer/clock_trim.tcl $(ROOT)/flow/indexer/clock_eco.tcl \
	$(ROOT)/tools/indexer_edit_hooks.tcl \
	$(ROOT)/flow/common/extract.tcl $(ROOT)/flow/indexer/report.tcl

$(eval $(call content_stamp,$(INDEXER_BUILD)/scan.stamp,$(indexer_scan_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/cts.stamp,$(indexer_cts_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/global_route.stamp,$(indexer_global_route_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/route.stamp,$(indexer_route_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/finish.stamp,$(indexer_finish_inputs)))

# Scan flops swapped and stitched by location
$(INDEXER_BUILD)/scan.odb: $(INDEXER_BUILD)/scan.stamp $(INDEXER_BUILD)/place.odb
	@echo "indexer: scan"
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/scan.tcl \
		> scan.log 2>&1 || { tail -20 scan.log; exit 1; }
	@cat $(INDEXER_BUILD)/reports/scan_chains.txt $(INDEXER_BUILD)/reports/scan_summary.txt

# Clock trees, then setup and hold repair at both corners
$(INDEXER_BUILD)/cts.odb: $(INDEXER_BUILD)/cts.stamp $(INDEXER_BUILD)/scan.odb
	@echo "indexer: clock trees"
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/cts.tcl \
		> cts.log 2>&1 || { tail -20 cts.log; exit 1; }
	@cat $(INDEXER_BUILD)/reports/cts_summary.txt

# Global route and repair on its wires
$(INDEXER_BUILD)/global_route.odb: $(INDEXER_BUILD)/global_route.stamp $(INDEXER_BUILD)/cts.odb
	@echo "indexer: global route"
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/global_route.tcl \
		> global_route.log 2>&1 || { tail -20 global_route.log; exit 1; }
	@cat $(INDEXER_BUILD)/reports/global_route_summary.txt

# Detailed route and antennas
$(INDEXER_BUILD)/route.odb: $(INDEXER_BUILD)/route.stamp $(INDEXER_BUILD)/global_route.odb
	@echo "indexer: detailed route"
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/route.tcl \
		> route.log 2>&1 || { tail -20 route.log; exit 1; }

# Routes extracted with the vias priced, the clock parting edit routed and
# extracted again, clock trim, fill, final database and netlist, the final
# layout extracted the same way, extracted timing
$(INDEXER_BUILD)/final.def: $(INDEXER_BUILD)/finish.stamp $(INDEXER_BUILD)/route.odb
	@echo "indexer: finish"
	cd $(INDEXER_BUILD) && EXTRACT_DEF=route.def EXTRACT_SPEF=route.spef EXTRACT_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract_route.log 2>&1 || { tail -20 extract_route.log; exit 1; }
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) PNR_EDIT_HOOKS=$(ROOT)/tools/indexer_edit_hooks.tcl \
		$(PNR_RUN) $(ROOT)/flow/indexer/clock_eco.tcl \
		> clock_eco.log 2>&1 || { tail -20 clock_eco.log; exit 1; }
	@grep '^clock parting' $(INDEXER_BUILD)/clock_eco.log
	cd $(INDEXER_BUILD) && EXTRACT_DEF=route_eco.def EXTRACT_SPEF=route_eco.spef EXTRACT_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract_route_eco.log 2>&1 || { tail -20 extract_route_eco.log; exit 1; }
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/finish.tcl \
		> finish.log 2>&1 || { tail -20 finish.log; exit 1; }
	cd $(INDEXER_BUILD) && EXTRACT_DEF=final.def EXTRACT_SPEF=final.spef EXTRACT_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	cd $(INDEXER_BUILD) && $(INDEXER_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/indexer/report.tcl \
		> report.log 2>&1 || { tail -20 report.log; exit 1; }
	@cat $(INDEXER_BUILD)/reports/final_summary.txt

# GDS of the final layout, merged with the kit's cells and the slice's own GDS
# The slice's GDS holds the fakeram macros as empty cells, which sign-off takes
# as black boxes. LEF paths in the technology file are absolute, because
# KLayout counts relative ones from the DEF's folder.
INDEXER_CELL_GDS = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/slice/final.gds
$(INDEXER_BUILD)/final.gds: $(INDEXER_BUILD)/final.def $(BUILD)/slice/final.gds
	@echo "indexer: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(INDEXER_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		$(SLICE_VIEWS)/tsi_slice.lef --reference-dir $(INDEXER_BUILD) > $(INDEXER_BUILD)/gds.log 2>&1
	cd $(INDEXER_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsi_indexer -rd in_def=final.def \
		-rd in_files="$(INDEXER_CELL_GDS)" -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# Picture of the routed indexer
indexer-routed-image: $(INDEXER_BUILD)/final.def
	@echo "indexer: routed picture"
	cd $(INDEXER_BUILD) && IMAGE_DEF=$(INDEXER_BUILD)/final.def IMAGE_FILE=$(INDEXER_BUILD)/final.png \
		IMAGE_BLOCK_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(VIEWER_RUN) $(ROOT)/flow/common/image.tcl > routed_image.log 2>&1 || { tail -20 routed_image.log; exit 1; }
	mkdir -p $(ROOT)/doc/images
	$(IMAGE_QUANTIZE) $(INDEXER_BUILD)/final.png -colors 16 $(ROOT)/doc/images/indexer_routed.png

indexer-scan: $(INDEXER_BUILD)/scan.odb
indexer-cts: $(INDEXER_BUILD)/cts.odb
indexer-global-route: $(INDEXER_BUILD)/global_route.odb
indexer-route: $(INDEXER_BUILD)/route.odb
indexer-finish: $(INDEXER_BUILD)/final.def
indexer-gds: $(INDEXER_BUILD)/final.gds

.PHONY: indexer-scan indexer-cts indexer-global-route indexer-route indexer-finish indexer-gds indexer-routed-image

# Scan shift through all 18 chains of the final netlists of both levels
indexer-scan-shift: $(INDEXER_BUILD)/final.def $(BUILD)/slice/final.def
	@echo "indexer: scan shift"
	rm -rf $(INDEXER_BUILD)/scan_shift
	$(ROOT)/scripts/scan_shift.sh $(BUILD)/slice/final.v $(INDEXER_BUILD)/scan_shift $(INDEXER_BUILD)/final.v
	cd $(ROOT) && $(call scan_sim_run,$(INDEXER_BUILD)/scan_shift/files.f,indexer_scan_shift_tb,\
		$$(cat $(INDEXER_BUILD)/scan_shift/plusargs),$(INDEXER_BUILD)/scan_shift/cache) \
		> $(INDEXER_BUILD)/scan_shift/sim.log 2>&1 || true
	@grep -E '^(scan:|SCAN (PASS|FAIL)$$)' $(INDEXER_BUILD)/scan_shift/sim.log || true
	@grep -qx 'SCAN PASS' $(INDEXER_BUILD)/scan_shift/sim.log || { tail -20 $(INDEXER_BUILD)/scan_shift/sim.log; exit 1; }

.PHONY: indexer-scan-shift

# Equivalence of the final netlist and the RTL, with scan shift off
# The slices are compared at their pins. The scan outputs leave both sides,
# because the RTL ties the top's own chains off, and fill and taps leave the
# netlist.
indexer-equiv: $(INDEXER_BUILD)/final.def
	@echo "indexer: equivalence of the final netlist"
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(INDEXER_BUILD)/final.v \
		| perl -0pe 's/,\s*scan_out\);/);/; s/output \[17:0\] scan_out;/wire [17:0] scan_out;/' \
		> $(INDEXER_BUILD)/final_functional.v
	$(call equiv_check,tsi_indexer,$(indexer_rtl),$(INDEXER_BUILD)/final_functional.v,$(INDEXER_BUILD)/synth/stages,$(realpath $(BUILD))/indexer/equiv_final,{scan_en: 0},['core_clk'$(comma) 'apb_clk'],--blackbox tsi_slice --remove-port scan_out)
	@echo "indexer: final netlist equals the RTL"

.PHONY: indexer-equiv
