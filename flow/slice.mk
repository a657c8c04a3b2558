# Slice flow

include $(ROOT)/tools/scan_sim.mk

SLICE_BUILD := $(BUILD)/slice
SLICE_ENV = ROOT=$(ROOT) SLICE_BUILD=$(SLICE_BUILD) FLOW_SDC=$(ROOT)/constraints/slice_func.sdc
SLICE_BACKEND_ENV = $(SLICE_ENV) FLOW_CORNERS="slow fast" PNR_HOOKS=$(ROOT)/tools/pnr_backend_hooks.tcl
SLICE_LANES ?=
SLICE_TRIAL_LANES := 2 3 4

slice_rtl = $(sort $(addprefix $(ROOT)/rtl/common/,tsi_clock_gate.v tsi_sram_256x32.v tsi_sram_256x64.v) \
	$(wildcard $(ROOT)/rtl/slice/*.v))
slice_synth_inputs = $(slice_rtl) $(ROOT)/constraints/slice_func.sdc $(ROOT)/tools/synth.tcl
slice_kit_words = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	$(KIT_RC) $(KIT_TRACKS) $(DONT_USE) $(SYNTH_DONT_USE) $(HOLD_CELLS)
slice_flow_inputs = $(ROOT)/flow/common/setup.tcl $(ROOT)/flow/common/constraints.tcl $(ROOT)/tools/pnr_hooks.tcl
slice_floorplan_inputs = $(SLICE_BUILD)/synth.stamp $(slice_flow_inputs) $(ROOT)/flow/slice/floorplan.tcl \
	$(ROOT)/flow/slice/pdn.tcl $(ROOT)/flow/common/scan_swap.tcl
slice_place_inputs = $(SLICE_BUILD)/floorplan.stamp $(ROOT)/flow/slice/place.tcl $(ROOT)/constraints/slice_func.sdc \
	$(ROOT)/flow/common/spares.tcl
slice_stitch_inputs = $(SLICE_BUILD)/place.stamp $(ROOT)/flow/slice/stitch.tcl
slice_backend_inputs = $(slice_flow_inputs) $(ROOT)/tools/pnr_backend_hooks.tcl $(ROOT)/constraints/slice_func.sdc
slice_cts_inputs = $(SLICE_BUILD)/stitch.stamp $(slice_backend_inputs) $(ROOT)/flow/slice/cts.tcl $(ROOT)/flow/slice/output_hold.tcl \
	$(ROOT)/flow/common/scan_order.tcl $(ROOT)/flow/common/spares.tcl
slice_global_route_inputs = $(SLICE_BUILD)/cts.stamp $(slice_backend_inputs) $(ROOT)/flow/slice/global_route.tcl $(ROOT)/flow/slice/output_hold.tcl
slice_route_inputs = $(SLICE_BUILD)/global_route.stamp $(slice_backend_inputs) $(ROOT)/flow/slice/route.tcl
slice_finish_inputs = $(SLICE_BUILD)/route.stamp $(slice_backend_inputs) $(ROOT)/flow/slice/finish.tcl \
	$(ROOT)/flow/common/extract.tcl $(ROOT)/flow/slice/report.tcl
slice_abstract_inputs = $(SLICE_BUILD)/finish.stamp $(ROOT)/flow/slice/abstract.tcl $(ROOT)/constraints/slice_func.sdc

# Stamp a stage by the content of its inputs and settings, so that a new date alone redoes nothing
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,$(SLICE_BUILD)/synth.stamp,$(slice_synth_inputs),LANES=$(SLICE_LANES) $(slice_kit_words)))
$(eval $(call content_stamp,$(SLICE_BUILD)/floorplan.stamp,$(slice_floorplan_inputs),$(slice_kit_words)))
$(eval $(call content_stamp,$(SLICE_BUILD)/place.stamp,$(slice_place_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/stitch.stamp,$(slice_stitch_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/cts.stamp,$(slice_cts_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/global_route.stamp,$(slice_global_route_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/route.stamp,$(slice_route_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/finish.stamp,$(slice_finish_inputs)))
$(eval $(call content_stamp,$(SLICE_BUILD)/abstract.stamp,$(slice_abstract_inputs)))

# Synthesis
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	@echo "slice: synthesis"
	cd $(ROOT) && $(SYNTH_RUN) slice $(SLICE_BUILD)/synth $(if $(SLICE_LANES),LANES=$(SLICE_LANES)) \
		> $(SLICE_BUILD)/synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/synth.log; exit 1; }
	cp $(SLICE_BUILD)/synth/synth.v $@

# Floorplan, grid and scan flops
$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp $(SLICE_BUILD)/synth.v
	@echo "slice: floorplan"
	cd $(SLICE_BUILD) && $(SLICE_ENV) $(call pnr_checked_run,floorplan.json) $(ROOT)/flow/slice/floorplan.tcl \
		> floorplan.log 2>&1 || { tail -20 floorplan.log; exit 1; }

# Global placement and repair
$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/floorplan.odb
	@echo "slice: placement"
	cd $(SLICE_BUILD) && $(SLICE_ENV) $(call pnr_checked_run,place.json) $(ROOT)/flow/slice/place.tcl \
		> place.log 2>&1 || { tail -20 place.log; exit 1; }
	@cat $(SLICE_BUILD)/reports/place_summary.txt

# Scan chains stitched by location
$(SLICE_BUILD)/stitch.odb: $(SLICE_BUILD)/stitch.stamp $(SLICE_BUILD)/place.odb
	@echo "slice: scan stitching"
	cd $(SLICE_BUILD) && $(SLICE_ENV) $(call pnr_checked_run,stitch.json) $(ROOT)/flow/slice/stitch.tcl \
		> stitch.log 2>&1 || { tail -20 stitch.log; exit 1; }
	@cat $(SLICE_BUILD)/reports/stitch_summary.txt

# Clock tree, then setup and hold repair at both corners
$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/stitch.odb
	@echo "slice: clock tree"
	cd $(SLICE_BUILD) && $(SLICE_BACKEND_ENV) $(call pnr_checked_run,cts.json) $(ROOT)/flow/slice/cts.tcl \
		> cts.log 2>&1 || { tail -20 cts.log; exit 1; }
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

# Global route and repair on its wires
$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.stamp $(SLICE_BUILD)/cts.odb
	@echo "slice: global route"
	cd $(SLICE_BUILD) && $(SLICE_BACKEND_ENV) $(call pnr_checked_run,global_route.json) \
		$(ROOT)/flow/slice/global_route.tcl > global_route.log 2>&1 || { tail -20 global_route.log; exit 1; }
	@cat $(SLICE_BUILD)/reports/global_route_summary.txt

# Detailed route
$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/global_route.odb
	@echo "slice: detailed route"
	cd $(SLICE_BUILD) && $(SLICE_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/slice/route.tcl \
		> route.log 2>&1 || { tail -20 route.log; exit 1; }

# Fillers, final database and netlist, extraction with the vias priced, extracted timing
$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/finish.stamp $(SLICE_BUILD)/route.odb
	@echo "slice: finish"
	cd $(SLICE_BUILD) && $(SLICE_BACKEND_ENV) $(PNR_RUN) $(ROOT)/flow/slice/finish.tcl \
		> finish.log 2>&1 || { tail -20 finish.log; exit 1; }
	cd $(SLICE_BUILD) && EXTRACT_DEF=final.def EXTRACT_SPEF=final.spef EXTRACT_LEFS= \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	cd $(SLICE_BUILD) && $(SLICE_BACKEND_ENV) $(call pnr_checked_run,final.json) $(ROOT)/flow/slice/report.tcl \
		> report.log 2>&1 || { tail -20 report.log; exit 1; }
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# GDS of the final layout, merged with the kit's cell layouts
# The fakeram macros ship no layout and stay empty cells, which sign-off takes as black boxes. The technology
# file is written with absolute LEF paths, because KLayout counts relative ones from the DEF's folder.
SLICE_CELL_GDS = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def
	@echo "slice: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(SLICE_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(SLICE_BUILD) > $(SLICE_BUILD)/gds.log 2>&1
	cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsi_slice -rd in_def=final.def \
		-rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# Scan shift through both chains of the final netlist
slice-scan-shift: $(SLICE_BUILD)/final.def
	@echo "slice: scan shift"
	rm -rf $(SLICE_BUILD)/scan_shift
	$(ROOT)/scripts/scan_shift.sh $(SLICE_BUILD)/final.v $(SLICE_BUILD)/scan_shift
	cd $(ROOT) && $(call scan_sim_run,$(SLICE_BUILD)/scan_shift/files.f,scan_shift_tb,\
		$$(cat $(SLICE_BUILD)/scan_shift/plusargs),$(SLICE_BUILD)/scan_shift/cache) \
		> $(SLICE_BUILD)/scan_shift/sim.log 2>&1 || true
	@grep '^scan:' $(SLICE_BUILD)/scan_shift/sim.log || true
	@grep -qx 'SCAN PASS' $(SLICE_BUILD)/scan_shift/sim.log || { tail -20 $(SLICE_BUILD)/scan_shift/sim.log; exit 1; }

# Views for the top, one session a corner
$(SLICE_BUILD)/abstract/tsi_slice.lef: $(SLICE_BUILD)/abstract.stamp $(SLICE_BUILD)/final.def
	@echo "slice: abstract"
	for corner in slow typical fast; do \
		cd $(SLICE_BUILD) && $(SLICE_ENV) FLOW_CORNERS=$$corner $(PNR_RUN) $(ROOT)/flow/slice/abstract.tcl \
			> abstract_$$corner.log 2>&1 || { tail -20 abstract_$$corner.log; exit 1; }; \
	done

# Picture of the placed slice, cut to 16 colors to keep it small
slice-image: $(SLICE_BUILD)/place.odb
	@echo "slice: picture"
	cd $(SLICE_BUILD) && IMAGE_DEF=$(SLICE_BUILD)/place.def IMAGE_FILE=$(SLICE_BUILD)/place.png \
		$(VIEWER_RUN) $(ROOT)/flow/common/image.tcl > image.log 2>&1 || { tail -20 image.log; exit 1; }
	mkdir -p $(ROOT)/doc/images
	$(IMAGE_QUANTIZE) $(SLICE_BUILD)/place.png -colors 16 $(ROOT)/doc/images/slice_placed.png

# Picture of the routed slice
slice-routed-image: $(SLICE_BUILD)/final.def
	@echo "slice: routed picture"
	cd $(SLICE_BUILD) && IMAGE_DEF=$(SLICE_BUILD)/final.def IMAGE_FILE=$(SLICE_BUILD)/final.png \
		$(VIEWER_RUN) $(ROOT)/flow/common/image.tcl > routed_image.log 2>&1 || { tail -20 routed_image.log; exit 1; }
	mkdir -p $(ROOT)/doc/images
	$(IMAGE_QUANTIZE) $(SLICE_BUILD)/final.png -colors 16 $(ROOT)/doc/images/slice_routed.png

# Equivalence of the placed netlist and the RTL, with scan shift off
slice-equiv: $(SLICE_BUILD)/place.odb
	@echo "slice: equivalence of the placed netlist"
	$(call equiv_check,tsi_slice,$(slice_rtl),$(SLICE_BUILD)/place.v,$(SLICE_BUILD)/synth/stages,$(realpath $(BUILD))/slice/equiv,{scan_en: 0},['core_clk'])
	@echo "slice: placed netlist equals the RTL"

# Equivalence of the final netlist and the RTL, with scan shift off
# The scan outputs are taken off both sides, since the RTL ties them low, and the fill and tap cells, which
# have no function, are taken out of the netlist copy.
slice-equiv-final: $(SLICE_BUILD)/final.def
	@echo "slice: equivalence of the final netlist"
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(SLICE_BUILD)/final.v \
		| perl -0pe 's/,\s*scan_out\);/);/; s/output \[1:0\] scan_out;/wire [1:0] scan_out;/' \
		> $(SLICE_BUILD)/final_functional.v
	$(call equiv_check,tsi_slice,$(slice_rtl),$(SLICE_BUILD)/final_functional.v,$(SLICE_BUILD)/synth/stages,$(realpath $(BUILD))/slice/equiv_final,{scan_en: 0},['core_clk'],--remove-port scan_out)
	@echo "slice: final netlist equals the RTL"

# Trial synthesis at each lane count
slice-trial:
	@for lanes in $(SLICE_TRIAL_LANES); do \
		echo "slice: trial synthesis, LANES=$$lanes"; \
		mkdir -p $(SLICE_BUILD)/trial; \
		(cd $(ROOT) && $(SYNTH_RUN) slice $(SLICE_BUILD)/trial/lanes_$$lanes LANES=$$lanes by_module \
			> $(SLICE_BUILD)/trial/lanes_$$lanes.log 2>&1) || { tail -20 $(SLICE_BUILD)/trial/lanes_$$lanes.log; exit 1; }; \
		echo "LANES=$$lanes" $$(tr '\n' ' ' < $(SLICE_BUILD)/trial/lanes_$$lanes/summary.txt); \
	done

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-stitch: $(SLICE_BUILD)/stitch.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-global-route: $(SLICE_BUILD)/global_route.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.def
slice-gds: $(SLICE_BUILD)/final.gds
slice-abstract: $(SLICE_BUILD)/abstract/tsi_slice.lef
slice: slice-gds slice-abstract

FORCE:

.PHONY: slice-scan-shift slice-equiv-final slice-routed-image slice slice-synth slice-floorplan slice-place slice-stitch slice-cts slice-global-route slice-route slice-final slice-gds slice-abstract slice-image slice-equiv slice-trial FORCE
