# Slice flow

SLICE_BUILD := $(BUILD)/slice
SLICE_ENV = ROOT=$(ROOT) SLICE_BUILD=$(SLICE_BUILD) FLOW_SDC=$(ROOT)/constraints/slice_func.sdc
SLICE_LANES ?=
SLICE_TRIAL_LANES := 2 3 4

slice_rtl = $(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/slice/*.v))
slice_synth_inputs = $(slice_rtl) $(ROOT)/constraints/slice_func.sdc $(ROOT)/tools/synth.tcl
slice_kit_words = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	$(KIT_RC) $(KIT_TRACKS) $(DONT_USE) $(SYNTH_DONT_USE)
slice_flow_inputs = $(ROOT)/flow/common/setup.tcl $(ROOT)/flow/common/constraints.tcl $(ROOT)/tools/pnr_hooks.tcl
slice_floorplan_inputs = $(SLICE_BUILD)/synth.stamp $(slice_flow_inputs) $(ROOT)/flow/slice/floorplan.tcl \
	$(ROOT)/flow/slice/pdn.tcl $(ROOT)/flow/common/scan_swap.tcl
slice_place_inputs = $(SLICE_BUILD)/floorplan.stamp $(ROOT)/flow/slice/place.tcl $(ROOT)/constraints/slice_func.sdc
slice_abstract_inputs = $(SLICE_BUILD)/place.stamp $(ROOT)/flow/slice/abstract.tcl $(ROOT)/constraints/slice_func.sdc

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

# Views for the top, one session a corner
$(SLICE_BUILD)/abstract/tsi_slice.lef: $(SLICE_BUILD)/abstract.stamp $(SLICE_BUILD)/place.odb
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

# Equivalence of the placed netlist and the RTL, with scan shift off
slice-equiv: $(SLICE_BUILD)/place.odb
	@echo "slice: equivalence of the placed netlist"
	$(call equiv_check,tsi_slice,$(slice_rtl),$(SLICE_BUILD)/place.v,$(SLICE_BUILD)/synth/stages,$(realpath $(BUILD))/slice/equiv,{scan_en: 0},['core_clk'])
	@echo "slice: placed netlist equals the RTL"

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
slice-abstract: $(SLICE_BUILD)/abstract/tsi_slice.lef
slice: slice-place slice-abstract

FORCE:

.PHONY: slice slice-synth slice-floorplan slice-place slice-abstract slice-image slice-equiv slice-trial FORCE
