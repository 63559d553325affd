# Revision 2 layout and sign-off

# Revision 2 changes only the training partition, by an ECO on revision 1's
# routed database. The lanes and the top's own layout stay revision 1's, and
# the top's revision 2 GDS takes the training partition's new layout.
ECO_DIR ?= build/eco
ECO_TRAIN = $(FLOW_ROOT)/eq_train_eco
ECO_TOP = $(FLOW_ROOT)/bojnice_eq_eco
REVISION1_TRAIN = $(FLOW_ROOT)/eq_train
ECO_TRAIN_RTL = $(addprefix $(ECO_DIR)/rtl/,eq_pkg.sv eq_clock_gate.sv eq_sram.sv eq_train_regs.sv eq_lms_leak.sv \
	eq_lms_round.sv eq_lms_field.sv eq_train.sv)
ECO_TRAIN_CONFIG = flow/eq_train_eco.cfg.tcl
eco_train_env = DESIGN=eq_train CONFIG=$(ECO_TRAIN_CONFIG) BUILD_DIR=$(ECO_TRAIN) SDC_FILE=constraints/eq_train.sdc

.PHONY: eco-synth eco-lec eco-train eco-finish eco-gds eco-views eco-top-gds eco-layout signoff-eco \
	signoff-eco-lane signoff-eco-train signoff-eco-top

# Resynthesis of the patched RTL
# The patched netlist is what the ECO is proved against. It is built by the
# same recipe as revision 1, in a folder of its own.
eco-synth: $(ECO_TRAIN)/synth.v

# The resynthesis runs this file again with BUILD set to the ECO's folder,
# where revision 1's own rules name the same files, so the rules below are
# left out of that run.
ifneq ($(BUILD),$(ECO_TRAIN))
$(ECO_TRAIN)/synth.v: $(ECO_DIR)/rtl.done FORCE
	@$(MAKE) --no-print-directory LEVEL=eq_train BUILD=$(ECO_TRAIN) RTL_FILES="$(ECO_TRAIN_RTL)" synth

# Revision 1's routed database
ifneq ($(LEVEL),eq_train)
$(REVISION1_TRAIN)/final.odb:
	$(MAKE) LEVEL=eq_train finish
endif

# ECO on the routed database
eco-train: $(ECO_TRAIN)/eco.odb
$(ECO_TRAIN)/eco.sum: $(ECO_TRAIN)/synth.v $(REVISION1_TRAIN)/final.odb FORCE
	@$(STAMP) $@ $(ECO_TRAIN)/synth.v $(REVISION1_TRAIN)/final.odb $(REVISION1_TRAIN)/eco.spef \
		$(REVISION1_TRAIN)/scan_chains.txt flow/eco_spares.tcl flow/setup.tcl $(ECO_TRAIN_CONFIG) \
		flow/eq_train.cfg.tcl $(wildcard constraints/eq_train*.sdc)

$(ECO_TRAIN)/eco.odb: $(ECO_TRAIN)/eco.sum
	@echo "eco: eq_train revision 2"
	$(eco_train_env) $(run_pnr) flow/eco_spares.tcl > $(ECO_TRAIN)/eco.log 2>&1 \
		|| { tail -30 $(ECO_TRAIN)/eco.log; exit 1; }
	@grep "^flow:" $(ECO_TRAIN)/eco.log || true

# Equivalence of the ECO's netlist with the patched RTL
# The limit register stands on spare flops, which keep their names in the
# layout. The proof reads a copy of the netlist with the register's names.
ECO_LEC_RTL ?= $(ECO_TRAIN_RTL)
$(ECO_TRAIN)/eco_lec.v: $(ECO_TRAIN)/eco.odb scripts/rename_instances.py
	python3 scripts/rename_instances.py $(ECO_TRAIN)/eco.v $(ECO_TRAIN)/eco_registers.txt $@
eco-lec: $(ECO_TRAIN)/eco_lec.v
	$(eco_train_env) RTL_FILES="$(ECO_LEC_RTL)" LEC_NETLIST=$(ECO_TRAIN)/eco_lec.v $(run_lec)

# Fill and the final database, DEF and netlist
eco-finish: $(ECO_TRAIN)/final.odb
$(ECO_TRAIN)/finish.sum: $(ECO_TRAIN)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_TRAIN)/eco.sum flow/finish.tcl $(ECO_TRAIN_CONFIG)

$(ECO_TRAIN)/final.odb: $(ECO_TRAIN)/finish.sum
	@echo "finish: eq_train revision 2"
	$(eco_train_env) $(run_pnr) flow/finish.tcl > $(ECO_TRAIN)/finish.log 2>&1 \
		|| { tail -30 $(ECO_TRAIN)/finish.log; exit 1; }
	@grep "^flow:" $(ECO_TRAIN)/finish.log || true

# GDS and picture
eco-gds: $(ECO_TRAIN)/final.gds
$(ECO_TRAIN)/final.gds: $(ECO_TRAIN)/final.odb scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(ECO_TRAIN)/final.def -rd gds=$@ -rd top=eq_train \
		-rd platform=$(PLATFORM_DIR) > $(ECO_TRAIN)/gds.log 2>&1 || { tail -20 $(ECO_TRAIN)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_TRAIN)/gds.log

$(ECO_TRAIN)/final.png: $(ECO_TRAIN)/final.odb
	DEF=$(ECO_TRAIN)/final.def PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
		scripts/layout_picture.tcl

# Abstract and timing models, one session a corner
ECO_TRAIN_VIEWS = $(ECO_TRAIN)/views/eq_train.lef $(VIEW_CORNERS:%=$(ECO_TRAIN)/views/eq_train_%.lib)
eco-views: $(ECO_TRAIN_VIEWS)
$(ECO_TRAIN)/views/eq_train_%.lib: $(ECO_TRAIN)/final.odb flow/views.tcl constraints/eq_train.sdc
	@echo "views: eq_train revision 2 $*"
	@mkdir -p $(ECO_TRAIN)/views
	VIEW_CORNER=$* $(eco_train_env) $(run_pnr) flow/views.tcl > $(ECO_TRAIN)/views/$*.log 2>&1 \
		|| { tail -30 $(ECO_TRAIN)/views/$*.log; exit 1; }
	@grep "^flow:" $(ECO_TRAIN)/views/$*.log || true
$(ECO_TRAIN)/views/eq_train.lef: $(ECO_TRAIN)/views/eq_train_slow.lib
	@test -f $@

# GDS of the top with the partition's revision 2
# The top's own layout is revision 1's, read with the lane's routed view and
# the training partition's new one.
ECO_TOP_LEFS = $(FLOW_ROOT)/eq_lane/views/eq_lane.lef $(ECO_TRAIN)/views/eq_train.lef
ECO_TOP_LAYOUTS = $(FLOW_ROOT)/eq_lane/final.gds $(ECO_TRAIN)/final.gds
eco-top-gds: $(ECO_TOP)/final.gds
$(ECO_TOP)/final.gds: $(FLOW_ROOT)/bojnice_eq/final.def scripts/top_gds.py $(ECO_TOP_LEFS) $(ECO_TOP_LAYOUTS)
	@mkdir -p $(ECO_TOP)
	klayout -zz -r scripts/top_gds.py -rd def=$(FLOW_ROOT)/bojnice_eq/final.def -rd gds=$@ -rd top=bojnice_eq \
		-rd platform=$(PLATFORM_DIR) -rd lefs="$(abspath $(ECO_TOP_LEFS))" -rd layouts="$(abspath $(ECO_TOP_LAYOUTS))" \
		> $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_TOP)/gds.log

# Supply feeds of the top's revision 2, at the same bumps as revision 1
.PHONY: eco-bump-sources
eco-bump-sources: $(FLOW_ROOT)/bojnice_eq/final.def
	python3 scripts/bump_sources.py $< signoff/bojnice_eq$(GRADE_SUFFIX)_eco.toml --layer M9 \
		--pitch 35 --pad 16 --origin VDD=12.2,16.7 --origin VSS=29.7,34.2

eco-layout: $(ECO_TRAIN_VIEWS) $(ECO_TRAIN)/final.gds $(ECO_TRAIN)/final.png $(ECO_TOP)/final.gds

# Sign-off of revision 2 at every level
# The lane's revision 2 is revision 1's layout. The top's levels check needs
# the training partition's own whole run to pass first.
signoff-eco: signoff-eco-lane signoff-eco-train signoff-eco-top
signoff-eco-lane: $(ECO_DIR)/rtl.done $(ECO_DIR)/tb.done
	signoff run signoff/eq_lane$(GRADE_SUFFIX)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-eco-train: $(ECO_DIR)/tb.done $(ECO_TRAIN_VIEWS) $(ECO_TRAIN)/final.gds $(ECO_TRAIN)/final.png
	signoff run signoff/eq_train$(GRADE_SUFFIX)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-eco-top: $(ECO_DIR)/tb.done $(ECO_TOP)/final.gds
	signoff run signoff/bojnice_eq$(GRADE_SUFFIX)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Layers that revision 2 rewires
.PHONY: eco-wire-changes
eco-wire-changes: $(ECO_TRAIN)/final.odb
	@python3 scripts/wire_changes.py $(REVISION1_TRAIN)/final.def $(ECO_TRAIN)/final.def

# Own checks of revision 2
# They read the training partition's revision 2 netlist, parasitics, chains
# and layout, and write beside revision 1's reports.
ECO_TIMING = CHECK_DIR=$(OUT)/checks/eco TIMING_NETLIST_eq_train=build/signoff/eq_train$(GRADE_SUFFIX)_eco/layout/final.v \
	TIMING_SPEF_eq_train_slow=build/signoff/eq_train$(GRADE_SUFFIX)_eco/parasitics/SS.spef \
	TIMING_SPEF_eq_train_fast=build/signoff/eq_train$(GRADE_SUFFIX)_eco/parasitics/FF.spef \
	TIMING_SIGNOFF_eq_train=build/signoff/eq_train$(GRADE_SUFFIX)_eco
ECO_SCAN = SCAN_SIM_DIR=$(OUT)/scan_sim/bojnice_eq_eco \
	SCAN_NETLISTS='$(FLOW_ROOT)/bojnice_eq/final.v $(FLOW_ROOT)/eq_lane/final.v $(ECO_TRAIN)/final.v' \
	SCAN_PARTITIONS='--partition eq_lane:$(FLOW_ROOT)/eq_lane/scan_chains.txt:0,4,8,12 \
	--partition eq_train:$(ECO_TRAIN)/scan_chains.txt:16'
# The top's own layout is the same in both revisions (the frozen check), so
# revision 2's budgets read it with eq_train's revision 2 views.
# The short derivative has one revision, with revision 2's function built in.
ifneq ($(OUTLINE),short)
SIGNOFF_STEPS += "signoff-eco-lane" "eco-lec" "signoff-eco-train" "eco-bump-sources signoff-eco-top" \
	"worst-paths WORST_PATH_RUNS='eq_train_eco bojnice_eq_eco'" \
	"budgets BUDGET_VIEWS_eq_train=$(ECO_TRAIN)/views $(ECO_TIMING)" \
	"LEVEL=eq_train port-skew $(ECO_TIMING)" \
	"LEVEL=eq_train hold-buffers $(ECO_TIMING)" \
	"flat-timing $(ECO_TIMING)" \
	"LEVEL=eq_train check-vt VT_LAYOUT=$(ECO_TRAIN)/final.def" \
	"LEVEL=eq_train check-spares SPARE_LAYOUT=$(ECO_TRAIN)/final.def SPARE_SETTINGS=$(ECO_TRAIN_CONFIG)" \
	"eco-wire-changes" \
	"LEVEL=bojnice_eq scan-sim $(ECO_SCAN)"
endif
endif
