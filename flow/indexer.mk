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
indexer_place_inputs = $(INDEXER_BUILD)/pdn.stamp $(ROOT)/flow/indexer/place.tcl

$(eval $(call content_stamp,$(INDEXER_BUILD)/synth.stamp,$(indexer_synth_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/floorplan.stamp,$(indexer_floorplan_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/pdn.stamp,$(indexer_pdn_inputs)))
$(eval $(call content_stamp,$(INDEXER_BUILD)/place.stamp,$(indexer_place_inputs)))

# The slice's views come from its own flow unless SLICE_VIEWS names others
$(BUILD)/slice/abstract/tsi_slice_slow.lib $(BUILD)/slice/abstract/tsi_slice_fast.lib: \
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
