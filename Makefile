# Bojnice-EQ build

LEVEL ?= eq_lane
BUILD := build/flow/$(LEVEL)

include flow/$(LEVEL).mk
include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT SLVT
lib_set = $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES = $(call lib_set,SS)
MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Flops come from the first Vt only, as LVT plain flops that scan cells replace
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

SDC_FILE = constraints/$(LEVEL).sdc
CONFIG = flow/$(LEVEL).cfg.tcl

export LEVEL DESIGN RTL_FILES RESET_INPUTS PLATFORM_DIR LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS \
	MACRO_LEFS DONT_USE_CELLS SDC_FILE CONFIG CLOCK_PORTS BLACKBOXES
export SYNTH_DIR = $(BUILD)/synth
export PROJECT_DIR = $(CURDIR)
export BUILD_DIR = $(BUILD)

STAMP = python3 scripts/stamp.py
STAGES = floorplan pins pdn scan place

.PHONY: all synth $(STAGES) ci-flow lec early check-floorplan picture versions clean FORCE
.DELETE_ON_ERROR:

all: place

# Stamps of each stage's inputs, by content
$(BUILD)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL).mk

$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.sum flow/setup.tcl flow/floorplan.tcl $(CONFIG)

$(BUILD)/pins.sum: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.sum flow/pins.tcl $(CONFIG)

$(BUILD)/pdn.sum: $(BUILD)/pins.odb FORCE
	@$(STAMP) $@ $(BUILD)/pins.sum flow/pdn.tcl $(CONFIG)

$(BUILD)/scan.sum: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.sum flow/scan.tcl $(CONFIG)

$(BUILD)/place.sum: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/scan.sum flow/place.tcl $(SDC_FILE) $(CONFIG)

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.sum
	@echo "synth: $(DESIGN)"
	@mkdir -p $(SYNTH_DIR)
	$(run_synth) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/synth.v $@
	@grep -E "FLOW-040|^cells|^worst|^total" $(BUILD)/synth.log

# Layout stages, each from the database of the one before
$(STAGES): %: $(BUILD)/%.odb
$(BUILD)/%.odb: $(BUILD)/%.sum
	@echo "$*: $(DESIGN)"
	$(run_pnr) flow/$*.tcl > $(BUILD)/$*.log 2>&1 || { tail -30 $(BUILD)/$*.log; exit 1; }
	@grep "^flow:" $(BUILD)/$*.log || true

# Equivalence of the placed netlist with the RTL
lec: $(BUILD)/place.odb
	$(run_lec)

# Constraints and taps on the placed layout
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def

# Floorplan and scan targets of the placed layout
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py $(BUILD) $(CONFIG)

# Picture of the placed layout
picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/layout_picture.tcl

# CI: the lane through global placement, its checks and its proof
ci-flow:
	$(MAKE) LEVEL=eq_lane place check-floorplan lec early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# Checks outside sign-off
.PHONY: xcheck scan-sim check-vt
xcheck scan-sim: SHELL = /bin/bash

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODEL = sim/fakeregfile_64x64.sv

# Kit models under the LVT and SLVT names, for netlist runs
CELL_FLAVOURS = build/sim/cell_flavours.v
NETLIST_MODELS = $(CELL_MODELS) $(CELL_FLAVOURS) $(SRAM_MODEL)
$(CELL_FLAVOURS): scripts/cell_flavours.py
	python3 scripts/cell_flavours.py $@ $(CELL_MODELS)

# Unknown control outputs of the top after reset, on the RTL or a netlist
XCHECK_DIR = build/xcheck
XCHECK_FILES ?= rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(wildcard rtl/*.sv)) $(SRAM_MODEL) \
	$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
xcheck: $(filter $(CELL_FLAVOURS),$(XCHECK_FILES))
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call run_sim,xcheck,xcheck_tb,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/sim.log)

# Shift through every chain of the stitched netlist
SCAN_SIM_DIR = build/scan_sim/$(LEVEL)
SCAN_NETLISTS ?= $(BUILD)/place.v
SCAN_CHAIN_LIST ?= $(BUILD)/scan_chains.txt
scan-sim: $(CELL_FLAVOURS)
	@python3 scripts/scan_bench.py --design $(DESIGN) --chains $(SCAN_CHAIN_LIST) --out $(SCAN_SIM_DIR) $(SCAN_NETLISTS)
	@printf '%s\n' $(SCAN_NETLISTS) $(NETLIST_MODELS) $(SCAN_SIM_DIR)/scan_tb.sv > $(SCAN_SIM_DIR)/files.f
	@$(call run_sim,scan-sim,scan_tb,$(SCAN_SIM_DIR)/files.f,$(SCAN_SIM_DIR)/sim.log)

# SLVT share of the placed level
VT_LAYOUT ?= $(BUILD)/place.def
check-vt:
	@python3 scripts/check_vt.py $(VT_LAYOUT)
