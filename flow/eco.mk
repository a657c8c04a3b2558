# ECO stages on spare cells
#
# Each trial change in eco/trials/NAME holds its RTL patch, its patch settings and its design description. The
# stage copies rtl/ into build/eco/NAME/rtl and applies the patch there, synthesizes the copy as the flow does,
# takes the changed cones from that netlist, maps them onto the masters of the base's spare cells alone and
# rewires the spares nearest each cone. The base is the level's own final layout unless SLICE_ECO_BASE
# or INDEXER_ECO_BASE names another folder with final.odb, final.def and final.spef.

ECO_BUILD := $(BUILD)/eco
ECO_TRIALS := $(ROOT)/eco/trials
ECO_PATCH_LIMIT := 300
SLICE_ECO_BASE ?= $(SLICE_BUILD)
slice_eco_base = $(abspath $(SLICE_ECO_BASE))
INDEXER_ECO_BASE ?= $(INDEXER_BUILD)
indexer_eco_base = $(abspath $(INDEXER_ECO_BASE))
eco_rtl_sources = $(sort $(wildcard $(ROOT)/rtl/*/*.v))

# Copy the RTL and apply a trial's patch
# Arguments: trial
define eco_rtl
	@echo "$(1): RTL patch"
	rm -rf $(ECO_BUILD)/$(1)/rtl
	mkdir -p $(ECO_BUILD)/$(1)
	cp -r $(ROOT)/rtl $(ECO_BUILD)/$(1)/rtl
	patch -p1 -d $(ECO_BUILD)/$(1)/rtl --no-backup-if-mismatch < $(ECO_TRIALS)/$(1)/rtl.patch \
		> $(ECO_BUILD)/$(1)/patch.log
	touch $(ECO_BUILD)/$(1)/rtl.stamp
endef

# List the masters of the base's spare cells, with each scan flop's plain twin, less those the change avoids
# Arguments: trial, base DEF, and the change's patch settings if not a trial's
define eco_spare_cells
	@echo "$(1): spare cells of $(2)"
	{ echo '-'; awk '$$1 == "avoid" {print $$2}' $(if $(3),$(3),/dev/null); } > $(ECO_BUILD)/$(1)/avoid.txt
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && $$1 == "-" && $$2 ~ /^spare_/ && $$3 !~ /^TIE/ {print $$3}' $(2) | sort -u \
		| sed -E 's/^SDFHx([1-3])_ASAP7_75t_(L|SL)$$/DFFHQNx\1_ASAP7_75t_\2/' \
		| grep -vxF -f $(ECO_BUILD)/$(1)/avoid.txt > $(ECO_BUILD)/$(1)/spare_cells.txt
	@test -s $(ECO_BUILD)/$(1)/spare_cells.txt || { echo "$(1): the base holds no spare cells"; exit 1; }
	@echo "$(1): spares of" $$(cat $(ECO_BUILD)/$(1)/spare_cells.txt)
endef

# Synthesize the patched RTL as the flow does
# Arguments: trial, level
define eco_synth
	@echo "$(1): synthesis of the patched RTL"
	cd $(ROOT) && SYNTH_RTL_DIR=$(ECO_BUILD)/$(1)/rtl $(SYNTH_RUN) $(2) $(ECO_BUILD)/$(1)/synth \
		> $(ECO_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/synth.log; exit 1; }
endef

# Take the changed cones from that netlist, map them onto the spare cells alone, and write the patch
# Arguments: trial, top module, LEF views of the hardened blocks, and the change's folder if not a trial
define eco_patch
	@echo "$(1): cones"
	cd $(ECO_BUILD)/$(1) && ROOT=$(ROOT) ECO_NETLIST=synth/synth.v ECO_TOP=$(2) ECO_LEFS="$(3)" \
		ECO_CONFIG=$(if $(4),$(4),$(ECO_TRIALS)/$(1))/patch.cfg ECO_CONE=cone.v ECO_CONE_SDC=cone.sdc ECO_CONE_PORTS=cone_ports.txt \
		$(PNR_RUN) $(ROOT)/flow/common/eco_cone.tcl > cone.log 2>&1 || { tail -20 cone.log; exit 1; }
	@grep '^eco_cone:' $(ECO_BUILD)/$(1)/cone.log
	@echo "$(1): cones on the spare cells"
	cd $(ECO_BUILD)/$(1) && SYNTH_CELLS="$$(cat spare_cells.txt)" $(ECO_SYNTH_RUN) cone.v cone.sdc cone_spare.v \
		> cone_synth.log 2>&1 || { tail -20 cone_synth.log; exit 1; }
	@echo "$(1): patch"
	cd $(ECO_BUILD)/$(1) && ROOT=$(ROOT) ECO_CONE=cone_spare.v ECO_CONE_PORTS=cone_ports.txt \
		ECO_PATCH=patch.txt ECO_PATCH_LIMIT=$(ECO_PATCH_LIMIT) \
		$(PNR_RUN) $(ROOT)/flow/common/eco_patch.tcl > patch.log 2>&1 || { tail -20 patch.log; exit 1; }
	@grep '^eco_patch:' $(ECO_BUILD)/$(1)/patch.log
endef

# Slice trial
SLICE_TRIAL := $(ECO_BUILD)/slice_trial
SLICE_TRIAL_ENV = $(SLICE_BACKEND_ENV) ECO_FOLDER=$(SLICE_TRIAL) ECO_BASE=$(slice_eco_base) \
	ECO_PATCH=$(SLICE_TRIAL)/patch.txt

$(SLICE_TRIAL)/rtl.stamp: $(eco_rtl_sources) $(ECO_TRIALS)/slice_trial/rtl.patch
	$(call eco_rtl,slice_trial)

$(SLICE_TRIAL)/synth/synth.v: $(SLICE_TRIAL)/rtl.stamp $(ROOT)/tools/synth.tcl $(ROOT)/constraints/slice_func.sdc
	$(call eco_synth,slice_trial,slice)

$(SLICE_TRIAL)/patch.txt: $(SLICE_TRIAL)/synth/synth.v $(slice_eco_base)/final.def \
		$(ECO_TRIALS)/slice_trial/patch.cfg $(ROOT)/flow/common/eco_cone.tcl $(ROOT)/tools/eco_synth.tcl \
		$(ROOT)/flow/common/eco_patch.tcl
	$(call eco_spare_cells,slice_trial,$(slice_eco_base)/final.def)
	$(call eco_patch,slice_trial,tsi_slice)

# Rewire the spares and route the changed nets, then extract, time and stream the layout
$(SLICE_TRIAL)/eco.def: $(SLICE_TRIAL)/patch.txt $(slice_eco_base)/final.odb $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/eco_route.tcl \
		$(ROOT)/flow/slice/eco.tcl $(ROOT)/flow/slice/eco_report.tcl $(ROOT)/tools/eco_edit_hooks.tcl \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_timing_table.tcl $(ROOT)/tools/eco_report_hooks.tcl \
		$(ROOT)/scripts/eco_assign.py $(ROOT)/scripts/eco_clock_spacing.py
	@echo "slice_trial: ECO on $(slice_eco_base)/final.odb"
	mkdir -p $(SLICE_TRIAL)/reports
	cd $(SLICE_TRIAL) && start=$$(date +%s) && $(SLICE_TRIAL_ENV) PNR_EDIT_HOOKS=$(ECO_EDIT_HOOKS) \
		$(PNR_RUN) $(ROOT)/flow/slice/eco.tcl > eco.log 2>&1 || { tail -20 eco.log; exit 1; }; \
		echo "slice_trial: ECO stage took $$(( $$(date +%s) - start )) s" | tee eco.time
	@grep -E '^eco: [0-9a-z]' $(SLICE_TRIAL)/eco.log | grep -v ' on spare_' | grep -v '^eco:   '
	python3 $(ROOT)/scripts/eco_clock_spacing.py $(SLICE_TRIAL)/reports/eco_base.def $(SLICE_TRIAL)/eco.def
	cd $(SLICE_TRIAL) && EXTRACT_DEF=eco.def EXTRACT_SPEF=eco.spef EXTRACT_LEFS= \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	for mode in func shift; do for corner in slow fast; do \
		echo "slice_trial: timing, $$mode mode, $$corner corner"; \
		cd $(SLICE_TRIAL) && $(SLICE_TRIAL_ENV) PNR_HOOKS=$(ROOT)/tools/eco_report_hooks.tcl FLOW_CORNERS=$$corner \
			ECO_MODE=$$mode $(PNR_RUN) $(ROOT)/flow/slice/eco_report.tcl > report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(SLICE_TRIAL)/reports/eco_base_summary.txt $(SLICE_TRIAL)/reports/eco_summary.txt
	tclsh $(ROOT)/flow/common/eco_timing_table.tcl $(SLICE_TRIAL)/reports

$(SLICE_TRIAL)/eco.gds: $(SLICE_TRIAL)/eco.def
	@echo "slice_trial: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(SLICE_TRIAL)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(SLICE_TRIAL) > $(SLICE_TRIAL)/gds.log 2>&1
	cd $(SLICE_TRIAL) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsi_slice -rd in_def=eco.def \
		-rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=eco.gds -rd tech_file=klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }

slice-trial-eco: $(SLICE_TRIAL)/eco.gds

.PHONY: slice-trial-eco

# Indexer trial
# The slices keep the views and GDS that the base was built with: SLICE_VIEWS names the views, and the slice's
# GDS is taken from the folder above them.
INDEXER_TRIAL := $(ECO_BUILD)/indexer_trial
indexer_trial_cell_gds = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(abspath $(SLICE_VIEWS)/../final.gds)
INDEXER_TRIAL_ENV = $(INDEXER_BACKEND_ENV) INDEXER_RESULTS=$(INDEXER_TRIAL) ECO_BASE=$(indexer_eco_base) \
	ECO_PATCH=$(INDEXER_TRIAL)/patch.txt

$(INDEXER_TRIAL)/rtl.stamp: $(eco_rtl_sources) $(ECO_TRIALS)/indexer_trial/rtl.patch
	$(call eco_rtl,indexer_trial)

$(INDEXER_TRIAL)/synth/synth.v: $(INDEXER_TRIAL)/rtl.stamp $(ROOT)/tools/synth.tcl $(ROOT)/constraints/indexer_func.sdc
	$(call eco_synth,indexer_trial,indexer)

$(INDEXER_TRIAL)/patch.txt: $(INDEXER_TRIAL)/synth/synth.v $(indexer_eco_base)/final.def \
		$(ECO_TRIALS)/indexer_trial/patch.cfg $(ROOT)/flow/common/eco_cone.tcl $(ROOT)/tools/eco_synth.tcl \
		$(ROOT)/flow/common/eco_patch.tcl
	$(call eco_spare_cells,indexer_trial,$(indexer_eco_base)/final.def)
	$(call eco_patch,indexer_trial,tsi_indexer,$(SLICE_VIEWS)/tsi_slice.lef)

# Rewire the spares and route the changed nets, then extract, time and stream the layout
$(INDEXER_TRIAL)/eco.def: $(INDEXER_TRIAL)/patch.txt $(indexer_eco_base)/final.odb $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/eco_route.tcl \
		$(ROOT)/flow/indexer/eco.tcl $(ROOT)/flow/indexer/eco_report.tcl $(ROOT)/tools/eco_edit_hooks.tcl \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_timing_table.tcl $(ROOT)/tools/eco_report_hooks.tcl \
		$(ROOT)/scripts/eco_assign.py $(ROOT)/scripts/eco_clock_spacing.py
	@echo "indexer_trial: ECO on $(indexer_eco_base)/final.odb"
	mkdir -p $(INDEXER_TRIAL)/reports
	cd $(INDEXER_TRIAL) && start=$$(date +%s) && $(INDEXER_TRIAL_ENV) PNR_EDIT_HOOKS=$(ECO_EDIT_HOOKS) \
		$(PNR_RUN) $(ROOT)/flow/indexer/eco.tcl > eco.log 2>&1 || { tail -20 eco.log; exit 1; }; \
		echo "indexer_trial: ECO stage took $$(( $$(date +%s) - start )) s" | tee eco.time
	@grep -E '^eco: [0-9a-z]' $(INDEXER_TRIAL)/eco.log | grep -v ' on spare_' | grep -v '^eco:   '
	python3 $(ROOT)/scripts/eco_clock_spacing.py $(INDEXER_TRIAL)/reports/eco_base.def $(INDEXER_TRIAL)/eco.def
	cd $(INDEXER_TRIAL) && EXTRACT_DEF=eco.def EXTRACT_SPEF=eco.spef EXTRACT_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	for mode in func shift; do for corner in slow fast; do \
		echo "indexer_trial: timing, $$mode mode, $$corner corner"; \
		cd $(INDEXER_TRIAL) && $(INDEXER_TRIAL_ENV) PNR_HOOKS=$(ROOT)/tools/eco_report_hooks.tcl FLOW_CORNERS=$$corner \
			ECO_MODE=$$mode $(PNR_RUN) $(ROOT)/flow/indexer/eco_report.tcl > report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(INDEXER_TRIAL)/reports/eco_base_summary.txt $(INDEXER_TRIAL)/reports/eco_summary.txt
	tclsh $(ROOT)/flow/common/eco_timing_table.tcl $(INDEXER_TRIAL)/reports

$(INDEXER_TRIAL)/eco.gds: $(INDEXER_TRIAL)/eco.def
	@echo "indexer_trial: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(INDEXER_TRIAL)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		$(SLICE_VIEWS)/tsi_slice.lef --reference-dir $(INDEXER_TRIAL) > $(INDEXER_TRIAL)/gds.log 2>&1
	cd $(INDEXER_TRIAL) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsi_indexer -rd in_def=eco.def \
		-rd in_files="$(indexer_trial_cell_gds)" -rd seal_file= -rd out_file=eco.gds -rd tech_file=klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }

indexer-trial-eco: $(INDEXER_TRIAL)/eco.gds

# The top trial's patch paths as the flow times them and by the tables alone
# A probe that judges nothing (flow/indexer/eco_paths.tcl).
ECO_PATHS_FROM ?= u_bridge.stall_sum[3]$$_DFF_P_/CLK
indexer-trial-eco-paths: $(INDEXER_TRIAL)/eco.gds
	cd $(INDEXER_TRIAL) && $(INDEXER_TRIAL_ENV) PNR_HOOKS=$(ROOT)/tools/probe_hooks.tcl ECO_PATHS_FROM='$(ECO_PATHS_FROM)' \
		$(PNR_RUN) $(ROOT)/flow/indexer/eco_paths.tcl > eco_paths.log 2>&1 || { tail -20 eco_paths.log; exit 1; }
	@grep '^eco paths: .*slack' $(INDEXER_TRIAL)/eco_paths.log

.PHONY: indexer-trial-eco indexer-trial-eco-paths

# ECO changes
# A change in eco/changes/NAME also patches the testbench, and its results are the ECO revision's layout.
ECO_CHANGES := $(ROOT)/eco/changes
QUERY_CYCLES := $(ECO_BUILD)/query_cycles
QUERY_CYCLES_DIR := $(ECO_CHANGES)/query_cycles
QUERY_CYCLES_ENV = $(INDEXER_BACKEND_ENV) INDEXER_RESULTS=$(QUERY_CYCLES) ECO_BASE=$(indexer_eco_base) \
	ECO_PATCH=$(QUERY_CYCLES)/patch.txt \
	ECO_MODULE_GATES=$$(awk '$$1 == "module_gates" {print $$2}' $(QUERY_CYCLES_DIR)/patch.cfg) \
	ECO_REGION="$$(awk '$$1 == "region" {print $$2, $$3, $$4, $$5}' $(QUERY_CYCLES_DIR)/patch.cfg)" \
	ECO_REWIRES="$$(awk '$$1 == "rewire" {$$1 = ""; print "{" $$0 " }"}' $(QUERY_CYCLES_DIR)/patch.cfg)" \
	ECO_SPLITS="$$(awk '$$1 == "split" || $$1 == "move" {print "{" $$0 " }"}' $(QUERY_CYCLES_DIR)/patch.cfg)"
eco_tb_sources = $(sort $(wildcard $(ROOT)/tb/*.sv))

# Copy the RTL and the testbench and apply the change's patches
$(QUERY_CYCLES)/rtl.stamp: $(eco_rtl_sources) $(eco_tb_sources) $(QUERY_CYCLES_DIR)/rtl.patch $(wildcard $(QUERY_CYCLES_DIR)/tb.patch)
	@echo "query_cycles: RTL and testbench patches"
	rm -rf $(QUERY_CYCLES)/rtl $(QUERY_CYCLES)/tb
	mkdir -p $(QUERY_CYCLES)
	cp -r $(ROOT)/rtl $(QUERY_CYCLES)/rtl
	cp -r $(ROOT)/tb $(QUERY_CYCLES)/tb
	patch -p1 -d $(QUERY_CYCLES)/rtl --no-backup-if-mismatch < $(QUERY_CYCLES_DIR)/rtl.patch > $(QUERY_CYCLES)/copy.log
	if [ -f $(QUERY_CYCLES_DIR)/tb.patch ]; then \
		patch -p1 -d $(QUERY_CYCLES)/tb --no-backup-if-mismatch < $(QUERY_CYCLES_DIR)/tb.patch >> $(QUERY_CYCLES)/copy.log; fi
	touch $@

$(QUERY_CYCLES)/synth/synth.v: $(QUERY_CYCLES)/rtl.stamp $(ROOT)/tools/synth.tcl $(ROOT)/constraints/indexer_func.sdc
	$(call eco_synth,query_cycles,indexer)

$(QUERY_CYCLES)/patch.txt: $(QUERY_CYCLES)/synth/synth.v $(indexer_eco_base)/final.def \
		$(QUERY_CYCLES_DIR)/patch.cfg $(ROOT)/flow/common/eco_cone.tcl $(ROOT)/tools/eco_synth.tcl \
		$(ROOT)/flow/common/eco_patch.tcl
	$(call eco_spare_cells,query_cycles,$(indexer_eco_base)/final.def,$(QUERY_CYCLES_DIR)/patch.cfg)
	$(call eco_patch,query_cycles,tsi_indexer,$(SLICE_VIEWS)/tsi_slice.lef,$(QUERY_CYCLES_DIR))

# Rewire the spares and route the changed nets, then extract, time and stream the layout
$(QUERY_CYCLES)/eco.def: $(QUERY_CYCLES)/patch.txt $(QUERY_CYCLES_DIR)/patch.cfg $(indexer_eco_base)/final.odb $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/eco_route.tcl \
		$(ROOT)/flow/indexer/eco.tcl $(ROOT)/flow/indexer/eco_report.tcl $(ROOT)/tools/eco_edit_hooks.tcl \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_timing_table.tcl $(ROOT)/tools/eco_report_hooks.tcl \
		$(ROOT)/scripts/eco_assign.py $(ROOT)/scripts/eco_clock_spacing.py
	@echo "query_cycles: ECO on $(indexer_eco_base)/final.odb"
	mkdir -p $(QUERY_CYCLES)/reports
	cd $(QUERY_CYCLES) && start=$$(date +%s) && $(QUERY_CYCLES_ENV) PNR_EDIT_HOOKS=$(ECO_EDIT_HOOKS) \
		$(PNR_RUN) $(ROOT)/flow/indexer/eco.tcl > eco.log 2>&1 || { tail -20 eco.log; exit 1; }; \
		echo "query_cycles: ECO stage took $$(( $$(date +%s) - start )) s" | tee eco.time
	@grep -E '^eco: [0-9a-z]' $(QUERY_CYCLES)/eco.log | grep -v ' on spare_' | grep -v '^eco:   '
	python3 $(ROOT)/scripts/eco_clock_spacing.py $(QUERY_CYCLES)/reports/eco_base.def $(QUERY_CYCLES)/eco.def
	cd $(QUERY_CYCLES) && EXTRACT_DEF=eco.def EXTRACT_SPEF=eco.spef EXTRACT_LEFS=$(SLICE_VIEWS)/tsi_slice.lef \
		$(EXTRACT_RUN) $(ROOT)/flow/common/extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }
	for mode in func shift; do for corner in slow fast; do \
		echo "query_cycles: timing, $$mode mode, $$corner corner"; \
		cd $(QUERY_CYCLES) && $(QUERY_CYCLES_ENV) PNR_HOOKS=$(ROOT)/tools/eco_report_hooks.tcl FLOW_CORNERS=$$corner \
			ECO_MODE=$$mode $(PNR_RUN) $(ROOT)/flow/indexer/eco_report.tcl > report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(QUERY_CYCLES)/reports/eco_base_summary.txt $(QUERY_CYCLES)/reports/eco_summary.txt
	tclsh $(ROOT)/flow/common/eco_timing_table.tcl $(QUERY_CYCLES)/reports

$(QUERY_CYCLES)/eco.gds: $(QUERY_CYCLES)/eco.def
	@echo "query_cycles: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(QUERY_CYCLES)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		$(SLICE_VIEWS)/tsi_slice.lef --reference-dir $(QUERY_CYCLES) > $(QUERY_CYCLES)/gds.log 2>&1
	cd $(QUERY_CYCLES) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsi_indexer -rd in_def=eco.def \
		-rd in_files="$(indexer_trial_cell_gds)" -rd seal_file= -rd out_file=eco.gds -rd tech_file=klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }

query-cycles-copy: $(QUERY_CYCLES)/rtl.stamp
query-cycles-synth: $(QUERY_CYCLES)/synth/synth.v
query-cycles-eco: $(QUERY_CYCLES)/eco.gds

.PHONY: query-cycles-copy query-cycles-synth query-cycles-eco

# Project checks of the ECO revision
# Scan shift through all 18 chains of the ECO netlist, whose chains the change must leave as the base has them
query-cycles-scan-shift: $(QUERY_CYCLES)/eco.def $(BUILD)/slice/final.def
	@echo "query_cycles: scan shift"
	rm -rf $(QUERY_CYCLES)/scan_shift
	$(ROOT)/scripts/scan_shift.sh $(BUILD)/slice/final.v $(QUERY_CYCLES)/scan_shift $(QUERY_CYCLES)/eco.v
	cd $(ROOT) && $(call scan_sim_run,$(QUERY_CYCLES)/scan_shift/files.f,indexer_scan_shift_tb,\
		$$(cat $(QUERY_CYCLES)/scan_shift/plusargs),$(QUERY_CYCLES)/scan_shift/cache) \
		> $(QUERY_CYCLES)/scan_shift/sim.log 2>&1 || true
	@grep -E '^(scan:|SCAN (PASS|FAIL)$$)' $(QUERY_CYCLES)/scan_shift/sim.log || true
	@grep -qx 'SCAN PASS' $(QUERY_CYCLES)/scan_shift/sim.log || { tail -20 $(QUERY_CYCLES)/scan_shift/sim.log; exit 1; }

# Equivalence of the ECO netlist and the patched RTL, with scan shift off
query_cycles_rtl = $(sort $(wildcard $(QUERY_CYCLES)/rtl/common/*.v $(QUERY_CYCLES)/rtl/top/*.v)) \
	$(QUERY_CYCLES)/rtl/slice/tsi_slice.v
query-cycles-equiv: $(QUERY_CYCLES)/eco.def
	@echo "query_cycles: equivalence of the ECO netlist"
	grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(QUERY_CYCLES)/eco.v \
		| perl -0pe 's/,\s*scan_out\);/);/; s/output \[17:0\] scan_out;/wire [17:0] scan_out;/' \
		> $(QUERY_CYCLES)/eco_functional.v
	$(call equiv_check,tsi_indexer,$(query_cycles_rtl),$(QUERY_CYCLES)/eco_functional.v,$(QUERY_CYCLES)/synth/stages,$(realpath $(BUILD))/eco/query_cycles/equiv,{scan_en: 0},['core_clk'$(comma) 'apb_clk'],--blackbox tsi_slice --remove-port scan_out,{core_rst_n: 0$(comma) apb_rst_n: 0},20)
	@echo "query_cycles: ECO netlist equals the patched RTL"

# Channel widths, pin order and chains of the ECO layout, and flat timing with the ECO top at all eight slices,
# from the views that the ECO revision's whole sign-off run leaves
query-cycles-final-check:
	$(MAKE) --no-print-directory indexer-final-check \
		FINAL_INDEXER_DEF=$(SIGNOFF_BUILD)/indexer_query_cycles/layout/final.def
query-cycles-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(SIGNOFF_BUILD)/indexer_query_cycles/layout/final.v \
		FLAT_TOP_PARASITICS=$(SIGNOFF_BUILD)/indexer_query_cycles/parasitics FLAT_BUILD=$(CHECKS_BUILD)/flat_query_cycles

.PHONY: query-cycles-scan-shift query-cycles-equiv query-cycles-final-check query-cycles-flat-timing
