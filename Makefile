# Bojnice-EQ build

LEVEL ?= eq_lane
.DEFAULT_GOAL := all

# Speed grade
# The nominal grade (1.0554 GHz) builds under build/, the faster grade
# (GRADE=fast, 1.1082 GHz) under build/fast/. Each grade has its own
# constraints, sign-off configurations and level names, which carry the
# grade's suffix, and the flow's settings read GRADE where they differ.
GRADE ?= nominal
ifeq ($(GRADE),nominal)
GRADE_SUFFIX :=
OUT := build
else ifeq ($(GRADE),fast)
GRADE_SUFFIX := _fast
OUT := build/fast
else
$(error GRADE is $(GRADE), not nominal or fast)
endif

# Outline
# The short derivative (OUTLINE=short) fits a slice row 200 um high. It is
# a tape-out of its own at the nominal grade, built from revision 2's RTL
# at full layers with one revision, under build/short/, and its level names
# carry _short. The flow's settings read OUTLINE where the shapes differ.
OUTLINE ?= released
ifeq ($(OUTLINE),short)
ifneq ($(GRADE),nominal)
$(error the short derivative runs at the nominal grade, not GRADE=$(GRADE))
endif
GRADE_SUFFIX := _short
OUT := build/short
else ifneq ($(OUTLINE),released)
$(error OUTLINE is $(OUTLINE), not released or short)
endif
PENDING_GRADE = $(if $(filter short,$(OUTLINE)),short,$(GRADE))
FLOW_ROOT := $(OUT)/flow
export GRADE GRADE_SUFFIX FLOW_ROOT OUTLINE

BUILD := $(FLOW_ROOT)/$(LEVEL)

include flow/$(LEVEL).mk
include tools/tools.mk

# Revision 2's RTL and bench for the short derivative, from the patched copies
ifeq ($(OUTLINE),short)
RTL_FILES := $(patsubst rtl/%,build/eco/rtl/%,$(RTL_FILES))
$(BUILD)/synth.sum: build/eco/rtl.done
signoff-level: build/eco/rtl.done build/eco/tb.done
endif
include mk/eco_bench.mk
include mk/stats_bench.mk
include tb/bench.mk
include mk/proof.mk
include mk/lec.mk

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
STAGES = floorplan pins pdn scan place cts route eco

.PHONY: all synth $(STAGES) ci-flow lec early check-floorplan picture versions clean FORCE
.DELETE_ON_ERROR:

all: place

# Stamps of each stage's inputs, by content
$(BUILD)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL).mk

$(BUILD)/floorplan.sum: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.sum flow/setup.tcl flow/floorplan.tcl $(CONFIG)

$(BUILD)/pins.sum: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.sum flow/pins.tcl flow/pin_rules.tcl flow/pin_places.tcl flow/partition_pins.tcl $(CONFIG) \
		$(wildcard flow/pins/$(LEVEL).tsv)

$(BUILD)/pdn.sum: $(BUILD)/pins.odb FORCE
	@$(STAMP) $@ $(BUILD)/pins.sum flow/pdn.tcl $(CONFIG)

$(BUILD)/scan.sum: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.sum flow/scan.tcl flow/spares.tcl $(CONFIG)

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

# Equivalence of a netlist with the RTL
$(BUILD)/place.v: $(BUILD)/place.odb ;
lec: $(LEC_NETLIST)
	$(run_lec)

# Constraints and taps on the placed layout
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL)$(GRADE_SUFFIX).toml --early $(BUILD)/place.def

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

# Run a layout script of your own in the level's environment
.PHONY: pnr-script
pnr-script:
	$(run_pnr) $(SCRIPT)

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
ifeq ($(OUTLINE),short)
XCHECK_FILES := $(patsubst rtl/%,build/eco/rtl/%,$(XCHECK_FILES))
xcheck: build/eco/rtl.done
endif
xcheck: $(filter $(CELL_FLAVOURS),$(XCHECK_FILES))
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call run_sim,xcheck,xcheck_tb,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/sim.log)

# Shift through every chain of the stitched netlist
SCAN_SIM_DIR = $(OUT)/scan_sim/$(LEVEL)
SCAN_CHAIN_LIST ?= $(BUILD)/scan_chains.txt
ifeq ($(LEVEL),bojnice_eq)
# The top shifts through the partitions' final netlists, whose chains take
# scan bits 0 to 15 (four in each lane) and 16 to 21.
SCAN_NETLISTS ?= $(BUILD)/final.v $(PARTITIONS:%=$(FLOW_ROOT)/%/final.v)
SCAN_PARTITIONS = --partition eq_lane:$(FLOW_ROOT)/eq_lane/scan_chains.txt:0,4,8,12 \
	--partition eq_train:$(FLOW_ROOT)/eq_train/scan_chains.txt:16
else
# The tree stage stitches the chains again, so once it has run only the
# final netlist follows scan_chains.txt.
SCAN_NETLISTS ?= $(if $(wildcard $(BUILD)/cts.odb),$(BUILD)/final.v,$(BUILD)/place.v)
endif
scan-sim: $(CELL_FLAVOURS)
	@python3 scripts/scan_bench.py --design $(DESIGN) --chains $(SCAN_CHAIN_LIST) --out $(SCAN_SIM_DIR) \
		$(SCAN_PARTITIONS) $(SCAN_NETLISTS)
	@printf '%s\n' $(SCAN_NETLISTS) $(NETLIST_MODELS) $(SCAN_SIM_DIR)/scan_tb.sv > $(SCAN_SIM_DIR)/files.f
	@$(call run_sim,scan-sim,scan_tb,$(SCAN_SIM_DIR)/files.f,$(SCAN_SIM_DIR)/sim.log)

# Delay cells of hold repair on the hops of every chain
.PHONY: scan-hops
scan-hops:
	@python3 scripts/scan_hops.py $(BUILD)/final.v $(BUILD)/scan_chains.txt

# SLVT share of the placed level
VT_LAYOUT ?= $(BUILD)/place.def
check-vt:
	@python3 scripts/check_vt.py $(VT_LAYOUT)

# Checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Clock tree to hand-off views
# Stages from the clock tree on time the fast corner for hold as well. The
# views take each corner in a session of its own.
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(call lib_set,FF)
export TYPICAL_LIB_FILES = $(call lib_set,TT)
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typical

$(BUILD)/cts.sum: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.sum flow/cts.tcl flow/scan_order.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(SDC_FILE) $(CONFIG)

$(BUILD)/route.sum: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.sum flow/route.tcl flow/m2_relief.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(CONFIG)

$(BUILD)/eco.sum: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.sum flow/eco.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(SDC_FILE) $(CONFIG)

$(BUILD)/finish.sum: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.sum flow/finish.tcl $(CONFIG)

.PHONY: finish gds views layout signoff

# Fill and the final database, DEF and netlist
finish: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/finish.sum
	@echo "finish: $(DESIGN)"
	$(run_pnr) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -30 $(BUILD)/finish.log; exit 1; }
	@grep "^flow:" $(BUILD)/finish.log || true

# GDS of the final layout, merged with the cells' own
gds: $(BUILD)/final.gds
ifneq ($(LEVEL),bojnice_eq)
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(BUILD)/final.def -rd gds=$@ -rd top=$(DESIGN) \
		-rd platform=$(PLATFORM_DIR) > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/gds.log
endif

# Pictures of the final layout
$(BUILD)/final.png: $(BUILD)/final.odb
	DEF=$(BUILD)/final.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/layout_picture.tcl
ifneq ($(LEVEL),bojnice_eq)
doc/img/$(LEVEL)$(GRADE_SUFFIX).png: $(BUILD)/final.odb
	@mkdir -p doc/img
	DEF=$(BUILD)/final.def PNG=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
		scripts/layout_picture.tcl
endif

# Abstract, timing models, parasitics and constraints of the partition
views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/views.tcl $(SDC_FILE)
	@echo "views: $(DESIGN) $*"
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(run_pnr) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -30 $(VIEWS)/$*.log; exit 1; }
	@grep "^flow:" $(VIEWS)/$*.log || true
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib
	@test -f $@

# The whole layout of a level, and its sign-off
# A release run applies the release bars as well, where nothing may be open.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
layout: views gds $(BUILD)/final.png
.PHONY: signoff-level
signoff-level: layout
	signoff run signoff/$(LEVEL)$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Top level
# The floorplan, pins and grid of the top have scripts of their own, and
# every layout stage reads the partitions' views with the cells of each
# corner. Each stamp also holds the top's scripts and the views.
ifeq ($(LEVEL),bojnice_eq)
ABSTRACTS = $(BUILD)/abstracts
ABSTRACT_CORNERS = slow fast typical
corner_libs = $(call lib_set,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))
PARTITION_VIEW_FILES = $(call partition_lefs) \
	$(foreach corner,$(ABSTRACT_CORNERS),$(call partition_libs,$(corner)))

LAYOUT_DBS = $(STAGES:%=$(BUILD)/%.odb) $(BUILD)/final.odb

MACRO_LEFS += $(call partition_lefs)
$(LAYOUT_DBS): private LIB_FILES += $(call partition_libs,slow)
$(LAYOUT_DBS): private FAST_LIB_FILES += $(call partition_libs,fast)
$(LAYOUT_DBS): private TYPICAL_LIB_FILES += $(call partition_libs,typical)
TOP_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
$(TOP_VIEW_LIBS): private SLOW_LIB_FILES += $(call partition_libs,slow)
$(TOP_VIEW_LIBS): private FAST_LIB_FILES += $(call partition_libs,fast)
$(TOP_VIEW_LIBS): private TYPICAL_LIB_FILES += $(call partition_libs,typical)
$(TOP_VIEW_LIBS): private LIB_FILES += $(call partition_libs,slow)

$(BUILD)/floorplan.sum $(BUILD)/place.sum: $(PARTITION_VIEW_FILES)
$(BUILD)/floorplan.sum: private CONFIG += flow/top_floorplan.tcl $(call partition_lefs)
$(BUILD)/pins.sum: private CONFIG += flow/top_pins.tcl
$(BUILD)/pdn.sum: private CONFIG += flow/top_pdn.tcl
$(BUILD)/place.sum: private CONFIG += $(PARTITION_VIEW_FILES)

$(BUILD)/cts.sum: private CONFIG += flow/top_cts.tcl flow/top_clock.tcl $(wildcard $(PNR_HOOKS)/top/*.tcl)
$(BUILD)/route.sum: private CONFIG += flow/top_route.tcl flow/top_clock.tcl $(wildcard $(PNR_HOOKS)/top/*.tcl)

$(BUILD)/floorplan.odb $(BUILD)/pins.odb $(BUILD)/pdn.odb $(BUILD)/cts.odb $(BUILD)/route.odb: \
		$(BUILD)/%.odb: $(BUILD)/%.sum
	@echo "$*: $(DESIGN)"
	@if [ $* = cts ] && [ $(PARTITION_VIEWS) = placed ]; then \
		echo "cts: the top's tree needs the partitions' inner clock latency, which only their routed views"; \
		echo "cts: carry; build the top with PARTITION_VIEWS=routed (the default)"; exit 1; fi
	$(run_pnr) flow/top_$*.tcl > $(BUILD)/$*.log 2>&1 || { tail -30 $(BUILD)/$*.log; exit 1; }
	@grep "^flow:" $(BUILD)/$*.log || true

# Abstracts of the placed partitions, one session a corner
# The models are written from constraints without the driving cells, which
# would otherwise count into every arc.
$(ABSTRACTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(ABSTRACTS)
	sed '/set_driving_cell/d' $< > $@

define partition_abstract
$(ABSTRACTS)/$(1)_%.lib: $(FLOW_ROOT)/$(1)/place.odb $(ABSTRACTS)/$(1).sdc flow/top_abstract.tcl
	@echo "abstract: $(1) $$*"
	@DESIGN=$(1) CONFIG=flow/$(1).cfg.tcl BUILD_DIR=$(FLOW_ROOT)/$(1) SDC_FILE=$(ABSTRACTS)/$(1).sdc \
		LIB_FILES="$$(call corner_libs,$$*)" VIEW_CORNER=$$* ABSTRACT_DIR=$(ABSTRACTS) \
		$$(run_pnr) flow/top_abstract.tcl > $(ABSTRACTS)/$(1)_$$*.log 2>&1 \
		|| { tail -30 $(ABSTRACTS)/$(1)_$$*.log; exit 1; }
$(ABSTRACTS)/$(1).lef: $(ABSTRACTS)/$(1)_slow.lib
	@test -f $$@
$(FLOW_ROOT)/$(1)/place.odb:
	$$(MAKE) LEVEL=$(1) place
$(FLOW_ROOT)/$(1)/views/%:
	$$(MAKE) LEVEL=$(1) views
$(FLOW_ROOT)/$(1)/final.gds:
	$$(MAKE) LEVEL=$(1) gds
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_abstract,$(partition))))

# GDS of the top, with the partitions' and the cells' own layouts
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/top_gds.py $(PARTITIONS:%=$(FLOW_ROOT)/%/final.gds)
	klayout -zz -r scripts/top_gds.py -rd def=$(BUILD)/final.def -rd gds=$@ -rd top=$(DESIGN) \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(abspath $(call partition_lefs))" \
		-rd layouts="$(abspath $(PARTITIONS:%=$(FLOW_ROOT)/%/final.gds))" \
		> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/gds.log

# Picture of the routed top, with the partitions' final layouts in place
doc/img/bojnice_eq$(GRADE_SUFFIX).png: $(BUILD)/final.odb scripts/top_picture.py $(PARTITIONS:%=$(FLOW_ROOT)/%/final.gds)
	@mkdir -p doc/img
	klayout -zz -r scripts/top_picture.py -rd platform=$(PLATFORM_DIR) -rd def=$(CURDIR)/$(BUILD)/final.def \
		-rd top=$(DESIGN) -rd lefs="$(abspath $(call partition_lefs))" \
		-rd layouts="$(abspath $(PARTITIONS:%=$(FLOW_ROOT)/%/final.gds))" -rd png=$@ -rd width=400
endif

# Whole sign-off
# Every level is rebuilt to GDS and signed off, the top from the partitions'
# routed views and fed at its bumps, and then the project's own checks run
# on the final layouts. Every step runs, and the target fails at the end
# with the list of the steps that failed.
SIGNOFF_STEPS = "LEVEL=eq_lane signoff-level" \
	"LEVEL=eq_train signoff-level" \
	"LEVEL=bojnice_eq PARTITION_VIEWS=routed layout bump-sources signoff-level" \
	"LEVEL=bojnice_eq lec LEC_NETLIST=$(FLOW_ROOT)/bojnice_eq/final.v" \
	"budgets" "crossings-test" \
	"LEVEL=eq_lane port-skew" "LEVEL=eq_train port-skew" "LEVEL=bojnice_eq port-skew" \
	"LEVEL=eq_lane hold-buffers" "LEVEL=eq_train hold-buffers" "LEVEL=bojnice_eq hold-buffers" \
	"worst-paths" \
	"flat-timing" "reset-valids" "reset-valids-test" \
	"check-channels" \
	"check-pins" "check-pins-test" \
	"check-top-floorplan TOP_PARTITION_VIEWS='$(foreach name,$(TOP_PARTITIONS),$(FLOW_ROOT)/$(name)/views/$(name).lef)'" \
	"check-sram-power" \
	"LEVEL=eq_lane check-vt VT_LAYOUT=$(FLOW_ROOT)/eq_lane/final.def" \
	"LEVEL=eq_train check-vt VT_LAYOUT=$(FLOW_ROOT)/eq_train/final.def" \
	"LEVEL=bojnice_eq check-vt VT_LAYOUT=$(FLOW_ROOT)/bojnice_eq/final.def" \
	"LEVEL=eq_lane check-spares" "LEVEL=eq_train check-spares" "LEVEL=bojnice_eq check-spares" \
	"LEVEL=eq_lane check-spares-test" \
	"xcheck" \
	"LEVEL=bojnice_eq scan-sim"
# Each level's run there is a release run. A failed step whose target,
# after the grade's name and a colon (fast:check-channels), is a key of
# tb/pending is open rather than failed, as in sign-off.
WHOLE_SIGNOFF_FLAGS ?= --release
.PHONY: signoff
signoff:
	@failed=""; open=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: make $$step"; \
		eval $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=$(WHOLE_SIGNOFF_FLAGS) && continue; \
		target=$$(echo "$$step" | tr ' ' '\n' | grep -v '=' | tail -n 1); \
		if grep -q "^$(PENDING_GRADE):$$target " tb/pending; then open="$$open, $$step"; else failed="$$failed, $$step"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: open, listed in tb/pending: $${open#, }"; fi; \
	if [ -n "$$failed" ]; then echo "FAIL signoff: $${failed#, }"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "OPEN signoff: every level signed off, and the checks above are open"; exit 0; fi; \
	echo "PASS signoff: every level signed off and every check passed"

# Checks of the targets that sign-off does not measure
# Each script prints its progress and ends with its own PASS or FAIL line.
.PHONY: check-channels check-top-floorplan check-sram-power port-skew flat-timing hold-buffers crossings
CHECK_DIR = $(OUT)/checks
TOP_FLOW = $(FLOW_ROOT)/bojnice_eq
TOP_PARTITIONS = eq_lane eq_train

# Pins of every level at the places of release 1.1
# Both grades keep them, so that either drops in where the chip's floorplan
# expects the slice. The short derivative has pin places of its own. ovl_in
# and ovl_out must stand at one height, so that abutted slices join straight.
PIN_LEVELS = eq_lane eq_train bojnice_eq
PIN_SUFFIX = $(if $(filter short,$(OUTLINE)),_short)
.PHONY: check-pins check-pins-test
check-pins:
	@for level in $(PIN_LEVELS); do \
		python3 scripts/pin_places.py $(FLOW_ROOT)/$$level/final.def --check flow/pins/$${level}$(PIN_SUFFIX).tsv \
			$$([ $$level = bojnice_eq ] && echo --level ovl_in:ovl_out) || exit 1; \
	done

check-pins-test:
	@bash tests/pins/run.sh $(FLOW_ROOT)/eq_lane/final.def flow/pins/eq_lane$(PIN_SUFFIX).tsv

# Global-route usage in the lane's macro channels
check-channels:
	@python3 scripts/check_channels.py $(FLOW_ROOT)/eq_lane flow/eq_lane.cfg.tcl

# Spare cells of a level's final layout, and their list for hand-off
# A layout built from the level's own settings is revision 1, which must use
# no spare. Revision 2 takes its layout, settings and chain list as overrides.
.PHONY: check-spares check-spares-test
SPARE_LAYOUT ?= $(BUILD)/final.def
SPARE_SETTINGS ?= $(CONFIG)
SPARE_CHAINS ?= $(dir $(SPARE_LAYOUT))scan_chains.txt
SPARE_USED ?= $(if $(filter $(CONFIG),$(SPARE_SETTINGS)),0)
SPARE_LEFS ?= $(wildcard $(foreach name,$(PARTITIONS),$(FLOW_ROOT)/$(name)/views/$(name).lef))
spare_options = $(if $(SPARE_LEFS),--lef $(SPARE_LEFS))
check-spares:
	@python3 scripts/check_spares.py $(SPARE_LAYOUT) --settings $(SPARE_SETTINGS) --chains $(SPARE_CHAINS) \
		--list $(dir $(SPARE_LAYOUT))spares.csv $(if $(SPARE_USED),--expect-used $(SPARE_USED)) $(spare_options)

check-spares-test:
	@bash tests/spares/run.sh $(SPARE_LAYOUT) $(SPARE_SETTINGS) $(SPARE_CHAINS) $(spare_options)

# Partition placement of the top, and each partition's final utilization
TOP_PARTITION_VIEWS ?= $(TOP_PARTITIONS:%=$(TOP_FLOW)/abstracts/%.lef)
check-top-floorplan:
	@python3 scripts/check_top_floorplan.py $(TOP_FLOW)/place.def --settings flow/bojnice_eq.cfg.tcl \
		--views $(TOP_PARTITION_VIEWS) --layouts $(TOP_PARTITIONS:%=$(FLOW_ROOT)/%/final.def)

# Supply feed points of the top at its bump pads
# Each net's bumps stand on a 35 um grid, the two nets offset by half a
# pitch in x and y, with 16 um pads on the M9 straps (Bojnice-EQ
# integration notes, section Bump positions). The points go into the top's
# sign-off configuration. The short derivative's grid is shifted so that a
# pad of each net stands about 13 um from the centre of every lane, where
# sign-off draws the lane's current: with release 1.3's origins the VSS pads
# stood up to 19.4 um away and VSS dropped 2.36% at u_lane3.
.PHONY: bump-sources
BUMP_ORIGINS = VDD=12.2,16.7 VSS=29.7,34.2
ifeq ($(OUTLINE),short)
BUMP_ORIGINS = VDD=26.5,16.1 VSS=9.0,33.6
endif
bump-sources: $(TOP_FLOW)/final.odb
	python3 scripts/bump_sources.py $(TOP_FLOW)/final.def signoff/bojnice_eq$(GRADE_SUFFIX).toml --layer M9 \
		--pitch 35 --pad 16 $(BUMP_ORIGINS:%=--origin %)

# SRAM power in the sign-off power analysis of each level
SRAM_POWER_LEVELS ?= eq_lane eq_train bojnice_eq
check-sram-power:
	@python3 scripts/check_sram_power.py $(SRAM_POWER_LEVELS:%=build/signoff/%$(GRADE_SUFFIX))

# $(call run_timing,NAME,SCRIPT,LOG)
# Shows the session's own lines. A session that stops before its PASS or
# FAIL line gets a FAIL line here.
run_timing = mkdir -p $(CHECK_DIR); \
	$(run_pnr) $(2) 2>&1 | tee $(3) | grep -E '^($(1):|PASS $(1):|FAIL $(1):|Error|\[ERROR)'; \
	tail -n 1 $(3) | grep -q '^PASS $(1):' \
	|| { tail -n 1 $(3) | grep -q '^FAIL $(1):' || echo "FAIL $(1): the session stopped early, see $(3)"; exit 1; }

# Final netlists and parasitics, from sign-off's full run of each level or
# from the flow (TIMING_SOURCE=flow)
TIMING_SOURCE ?= signoff
export TIMING_SOURCE

# Clock arrival at the port registers of a level, at the slow and fast corners
port-skew: export TIMING_DESIGN = $(DESIGN)
port-skew: export TIMING_PARTITIONS = $(PARTITIONS)
port-skew: export TIMING_MODE = func
port-skew:
	@$(call run_timing,port-skew,scripts/port_skew.tcl,$(CHECK_DIR)/port_skew.$(LEVEL).log)

# Worst setup and hold path of every sign-off run of the grade, with the
# clock arrival at launch and capture
WORST_PATH_RUNS ?= eq_lane eq_train bojnice_eq
.PHONY: worst-paths
worst-paths:
	@for run in $(WORST_PATH_RUNS); do \
		name=$$(echo $$run | sed 's/_eco$$/$(GRADE_SUFFIX)_eco/; t; s/$$/$(GRADE_SUFFIX)/'); \
		for check in SS/setup FF/hold; do \
			python3 scripts/path_excerpt.py --label "$$name func $${check%/*}" \
				build/signoff/$$name/timing/func/$$check.rpt || exit 1; \
		done; \
	done

# Hold buffers of a level and the setup-critical paths through them
hold-buffers: export TIMING_DESIGN = $(DESIGN)
hold-buffers: export TIMING_PARTITIONS = $(PARTITIONS)
hold-buffers: export TIMING_MODE = func
hold-buffers: export HOLD_CLASSES_OUT ?= $(CHECK_DIR)/hold_classes.$(LEVEL).tsv
hold-buffers:
	@$(call run_timing,hold-buffers,scripts/hold_buffers.tcl,$(CHECK_DIR)/hold_buffers.$(LEVEL).log)

# Hold at the partition boundaries, flat, against the minimum-delay budgets
crossings: export TIMING_DESIGN = bojnice_eq
crossings: export TIMING_PARTITIONS = $(TOP_PARTITIONS)
CROSSING_CORNERS ?= slow fast
CROSSING_MODES ?= func shift
crossings:
	@for mode in $(CROSSING_MODES); do for corner in $(CROSSING_CORNERS); do \
		export TIMING_MODE=$$mode TIMING_CORNERS=$$corner CROSSINGS_REPORT=$(CHECK_DIR)/crossings.$$mode.$$corner.rpt; \
		$(call run_timing,crossings,scripts/crossings.tcl,$(CHECK_DIR)/crossings.$$mode.$$corner.log); \
	done; done

# Crossings check run on copies of sign-off's constraints with one input's
# minimum delay and one driving port's promise raised past what the other
# side gives, where it must name each pin and class that misses
.PHONY: crossings-test
crossings-test:
	@bash tests/crossings/run.sh build/signoff "$(run_pnr)"

# Flat timing of the top with the partitions' netlists and parasitics
FLAT_DESIGN ?= bojnice_eq
FLAT_PARTITIONS ?= $(TOP_PARTITIONS)
FLAT_MODES ?= func shift
flat-timing: export TIMING_DESIGN = $(FLAT_DESIGN)
flat-timing: export TIMING_PARTITIONS = $(FLAT_PARTITIONS)
flat-timing:
	@for mode in $(FLAT_MODES); do \
		export TIMING_MODE=$$mode TIMING_REPORT=$(CHECK_DIR)/flat_timing.$(FLAT_DESIGN).$$mode.rpt; \
		$(call run_timing,flat-timing,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing.$(FLAT_DESIGN).$$mode.log); \
	done

# Fall of aresetn to axi_bvalid and axi_rvalid through the aclk
# synchronizer's clear, timed with the clear arcs, at SS and FF: the AXI
# standard has a slave hold both low at every edge while aresetn is low
.PHONY: reset-valids
reset-valids: export TIMING_DESIGN = bojnice_eq
reset-valids: export TIMING_PARTITIONS = $(TOP_PARTITIONS)
reset-valids: export TIMING_MODE = func
reset-valids:
	@$(call run_timing,reset-valids,scripts/reset_valids.tcl,$(CHECK_DIR)/reset_valids.log)

# The same check on constraints that leave the two outputs 1.5 ns of the
# aclk period outside, where it must name the miss
.PHONY: reset-valids-test
reset-valids-test: export TIMING_DESIGN = bojnice_eq
reset-valids-test: export TIMING_PARTITIONS = $(TOP_PARTITIONS)
reset-valids-test: export TIMING_MODE = func
reset-valids-test: export TIMING_SDC = $(abspath $(CHECK_DIR))/reset_valids_test.sdc
reset-valids-test:
	@mkdir -p $(CHECK_DIR)
	@printf 'source %s\nset_output_delay {*}$$aclk_outside -max 1500 [get_ports {axi_bvalid axi_rvalid}]\n' \
		$(abspath constraints/bojnice_eq$(GRADE_SUFFIX).func.sdc) > $$TIMING_SDC
	@$(run_pnr) scripts/reset_valids.tcl > $(CHECK_DIR)/reset_valids_test.log 2>&1; \
	line=$$(tail -n 1 $(CHECK_DIR)/reset_valids_test.log); \
	if echo "$$line" | grep -q '^FAIL reset-valids: slow max aresetn to axi_.valid misses by'; then \
		echo "PASS reset-valids-test: $${line#FAIL reset-valids: }"; \
	else \
		echo "FAIL reset-valids-test: the check did not name the miss: $$line"; exit 1; \
	fi

# Included parts
include mk/eco_sources.mk
include mk/budgets.mk
include mk/eco.mk
include mk/handoff.mk
