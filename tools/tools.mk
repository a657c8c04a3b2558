# Tool names, options and kit paths

# Tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad
EXTRACTOR := openroad
IMAGE_QUANTIZE := convert
THREADS := 8

# Command lines
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl
ECO_SYNTH_RUN = $(SYNTH) $(ROOT)/tools/eco_synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
pnr_checked_run = $(PNR) -no_init -no_splash -threads $(THREADS) --run-record $(1) -exit
EXTRACT_RUN = $(EXTRACTOR) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -no_settings -threads $(THREADS) -gui
export PNR_HOOKS := $(ROOT)/tools/pnr_hooks.tcl
ECO_EDIT_HOOKS := $(ROOT)/tools/eco_edit_hooks.tcl
export SYNTH_THREADS := $(THREADS)

# ASAP7 kit
FLOW_HOME ?= /opt/orfs/flow
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR := $(KIT_DIR)
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

export TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x64.lef \
	$(KIT_LEF_DIR)/fakeram7_256x32.lef
export MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib \
	$(KIT_LIB_DIR)/fakeram7_256x32.lib

# Cell libraries by corner, LVT first, then SLVT and the RVT clock gate
kit_libs = $(foreach vt,LVT SLVT,$(wildcard \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export LIBS_SLOW := $(call kit_libs,SS)
export LIBS_TYPICAL := $(call kit_libs,TT)
export LIBS_FAST := $(call kit_libs,FF)
export KIT_RC := $(KIT_DIR)/setRC.tcl
export KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl

# Cells kept out of synthesis and layout
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
	ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL *_ASAP7_75t_R
export SYNTH_DONT_USE := $(DONT_USE) SDF*

# Delay cells, freed for hold repair alone
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SIGNOFF_SDC_DIR := /opt/signoff

# Equivalence of a netlist and its RTL
# Arguments: top module, RTL files, netlist, synthesis stages, folder, inputs held as {name: value}, clocks as
# ['name', ..], further options of the reference (such as --blackbox), and, for a netlist with registers that no
# reset sets (spare flops that an ECO uses), the reset as {name: value} and the cycles it is held. With two
# clocks or more the checker's
# control rule is off, as it serves one clock only. Write a comma inside an argument as $(comma).
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
# The synthesis stages instantiate the black boxes without declaring them, and the checker leaves out every stage
# that names an undeclared module. So each stage gets the reference's box declarations appended.
define equiv_check
	rm -rf $(5)
	mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS)) -o $(5)/in/ref.v $(8) $(2) > $(5)/ref.log 2>&1
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	if grep -qs '^module' $(5)/in/ref.v.boxes; then \
		for stage in $(5)/in/stages/*.v; do cat $(5)/in/ref.v.boxes >> $$stage; done; \
	fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(LIBS_SLOW) $(MACRO_LIBS),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(7)"; \
	  $(if $(findstring $(comma),$(7)),echo "control_rule: off";) \
	  echo "constants: $(6)"; \
	  $(if $(9),echo "reset: $(9)"; echo "reset_cycles: $(10)";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	cd $(5) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
endef
empty :=
space := $(empty) $(empty)
comma := ,
