# Hand-off views of both revisions

HANDOFF_DIR = $(OUT)/handoff
HANDOFF_REVISIONS ?= rev1 $(if $(filter short,$(OUTLINE)),,rev2)
HANDOFF_LEVELS = eq_lane eq_train bojnice_eq
HANDOFF_PARTITIONS = eq_lane eq_train

# Layout of each level in each revision
# Revision 2 changes the training partition only. Its lanes and the top's
# own layout are those of revision 1, and the top's GDS merges the new
# training partition.
layout.rev1.eq_lane = $(FLOW_ROOT)/eq_lane
layout.rev1.eq_train = $(FLOW_ROOT)/eq_train
layout.rev1.bojnice_eq = $(FLOW_ROOT)/bojnice_eq
layout.rev2.eq_lane = $(FLOW_ROOT)/eq_lane
layout.rev2.eq_train = $(FLOW_ROOT)/eq_train_eco
layout.rev2.bojnice_eq = $(FLOW_ROOT)/bojnice_eq

# Layout settings, which hold the spare-cell plan
settings.rev1.eq_lane = flow/eq_lane.cfg.tcl
settings.rev1.eq_train = flow/eq_train.cfg.tcl
settings.rev1.bojnice_eq = flow/bojnice_eq.cfg.tcl
settings.rev2.eq_lane = flow/eq_lane.cfg.tcl
settings.rev2.eq_train = flow/eq_train_eco.cfg.tcl
settings.rev2.bojnice_eq = flow/bojnice_eq.cfg.tcl

gds.rev1.eq_lane = $(FLOW_ROOT)/eq_lane/final.gds
gds.rev1.eq_train = $(FLOW_ROOT)/eq_train/final.gds
gds.rev1.bojnice_eq = $(FLOW_ROOT)/bojnice_eq/final.gds
gds.rev2.eq_lane = $(FLOW_ROOT)/eq_lane/final.gds
gds.rev2.eq_train = $(FLOW_ROOT)/eq_train_eco/final.gds
gds.rev2.bojnice_eq = $(FLOW_ROOT)/bojnice_eq_eco/final.gds

# Parasitics come from the whole sign-off run of each level and revision.
SIGNOFF_DIR = build/signoff
signoff.rev1 = $(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)
signoff.rev2 = $(SIGNOFF_DIR)/$(1)$(GRADE_SUFFIX)_eco
spef_corner.slow = SS
spef_corner.typical = TT
spef_corner.fast = FF

HANDOFF_CORNERS = slow typical fast
HANDOFF_WORK = $(HANDOFF_DIR)/work

# Timing models of the partitions in a revision, at one corner
handoff_partition_libs = $(foreach name,$(HANDOFF_PARTITIONS),\
	$(layout.$(1).$(name))/views/$(name)_$(2).lib)

# Liberty of the top is written in the hand-off, not copied, so that it holds
# the partitions' models of its own revision.
handoff_lib = $(if $(filter bojnice_eq,$(2)),$(HANDOFF_WORK)/$(1)/views/bojnice_eq_$(3).lib,\
	$(layout.$(1).$(2))/views/$(2)_$(3).lib)

# Files taken from the flow and from sign-off, for one revision and level
handoff_inputs = $(addprefix $(layout.$(1).$(2))/,final.odb final.def final.v scan_chains.txt views/$(2).lef) \
	$(gds.$(1).$(2)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call signoff.$(1),$(2))/parasitics/$(spef_corner.$(corner)).spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call signoff.$(1),$(2))/timing/func/$(spef_corner.$(corner))/sta.tsv) \
	$(call signoff.$(1),$(2))/report.json constraints/$(2).sdc $(addprefix constraints/$(2)$(GRADE_SUFFIX),.func.sdc .shift.sdc)

# $(call handoff_check,WHAT,FILES)
handoff_check = missing=0; \
	for file in $(2); do \
		test -f $$file || { echo "handoff: $(1) needs $$file, which is missing"; missing=1; }; \
	done; \
	test $$missing = 0 || { echo "FAIL handoff: inputs of $(1) are missing"; exit 1; }

.PHONY: handoff handoff-docs
handoff: $(HANDOFF_REVISIONS:%=handoff-%) handoff-docs
	@echo "PASS handoff: $(HANDOFF_REVISIONS) in $(HANDOFF_DIR)"

define handoff_revision
.PHONY: handoff-$(1) handoff-check-$(1)

# Check every input of the revision before anything is copied
handoff-check-$(1):
	@echo "handoff: checking the inputs of $(1)"
	@$$(call handoff_check,$(1),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(1),$(level))) \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(corner))))

# Write the top's timing model of each corner with the revision's partitions
# A stamp of the inputs' content decides the rerun, because the flow's own
# rules would otherwise rebuild a partition's views on their date.
$(HANDOFF_WORK)/$(1)/views.sum: FORCE | handoff-check-$(1)
	@$$(STAMP) $$@ $(FLOW_ROOT)/bojnice_eq/final.odb flow/views.tcl constraints/bojnice_eq.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(corner)))

$(HANDOFF_WORK)/$(1)/views/bojnice_eq_%.lib: $(HANDOFF_WORK)/$(1)/views.sum
	@echo "handoff: $(1) bojnice_eq $$* timing model"
	@mkdir -p $$(@D)
	@ln -sf $(abspath $(FLOW_ROOT)/bojnice_eq/final.odb) $(HANDOFF_WORK)/$(1)/final.odb
	@DESIGN=bojnice_eq CONFIG=flow/bojnice_eq.cfg.tcl BUILD_DIR=$(HANDOFF_WORK)/$(1) \
		SDC_FILE=constraints/bojnice_eq.sdc VIEW_CORNER=$$* \
		SLOW_LIB_FILES="$(call lib_set,SS) $(call handoff_partition_libs,$(1),slow)" \
		TYPICAL_LIB_FILES="$(call lib_set,TT) $(call handoff_partition_libs,$(1),typical)" \
		FAST_LIB_FILES="$(call lib_set,FF) $(call handoff_partition_libs,$(1),fast)" \
		$$(run_pnr) flow/views.tcl > $(HANDOFF_WORK)/$(1)/$$*.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/$(1)/$$*.log; exit 1; }
	@grep "^flow:" $(HANDOFF_WORK)/$(1)/$$*.log || true

handoff-$(1): handoff-check-$(1) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/views/bojnice_eq_$(corner).lib)
	@rm -f $(HANDOFF_DIR)/$(1)/MANIFEST.txt
	@$$(foreach level,$(HANDOFF_LEVELS),$$(call handoff_copy,$(1),$$(level)))
	@echo "handoff: $(1) pin order"
	@python3 scripts/pin_order.py $(foreach level,$(HANDOFF_LEVELS),$(layout.$(1).$(level))/final.def) \
		--list $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/$(level)/$(level).pins.tsv) \
		$(if $(filter-out rev1,$(1)),--compare $(foreach level,$(HANDOFF_LEVELS),$(layout.rev1.$(level))/final.def))
	@echo "handoff: $(1) manifest"
	@cd $(HANDOFF_DIR)/$(1) && { \
		echo "# Written by make handoff: size in bytes, SHA-256 and file of every view of $(1)"; \
		$(foreach level,$(HANDOFF_LEVELS),echo "# $(level): sign-off verdict \
			$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$(CURDIR)/$(call signoff.$(1),$(level))/report.json) in $(call signoff.$(1),$(level))";) \
		find . -type f ! -name MANIFEST.txt | sort | while read file; do \
			printf '%12d  %s  %s\n' $$$$(stat -c %s $$$$file) $$$$(sha256sum < $$$$file | cut -d' ' -f1) $$$${file#./}; \
		done; } > MANIFEST.txt
	@echo "handoff: wrote $(HANDOFF_DIR)/$(1)/MANIFEST.txt, $$$$(grep -vc '^#' $(HANDOFF_DIR)/$(1)/MANIFEST.txt) files"
endef

# $(call handoff_copy,REVISION,LEVEL)
# The parasitics must be newer than the layout, or the sign-off run that
# wrote them saw an older one.
handoff_copy = echo "handoff: $(1) $(2)"; \
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(spef_corner.$(corner))); do \
		test $(call signoff.$(1),$(2))/parasitics/$$corner.spef -nt $(layout.$(1).$(2))/final.def \
		|| { echo "FAIL handoff: the sign-off run in $(call signoff.$(1),$(2)) is older than $(layout.$(1).$(2))/final.def"; \
			exit 1; }; \
	done; \
	out=$(HANDOFF_DIR)/$(1)/$(2); rm -rf $$out; mkdir -p $$out; \
	cp $(layout.$(1).$(2))/final.odb $$out/$(2).odb; \
	cp $(layout.$(1).$(2))/final.def $$out/$(2).def; \
	cp $(gds.$(1).$(2)) $$out/$(2).gds; \
	cp $(layout.$(1).$(2))/final.v $$out/$(2).v; \
	cp $(layout.$(1).$(2))/views/$(2).lef $$out/$(2).lef; \
	cp $(layout.$(1).$(2))/scan_chains.txt $$out/$(2).scan_chains.txt; \
	python3 scripts/check_spares.py $(layout.$(1).$(2))/final.def --settings $(settings.$(1).$(2)) \
		--chains $(layout.$(1).$(2))/scan_chains.txt --list $$out/$(2).spares.csv \
		$(if $(filter bojnice_eq,$(2)),--lef $(foreach name,$(HANDOFF_PARTITIONS),$(layout.$(1).$(name))/views/$(name).lef)) \
		> $(HANDOFF_WORK)/$(1)/$(2).spares.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/$(1)/$(2).spares.log; echo "FAIL handoff: spare cells of $(2) in $(1)"; exit 1; }; \
	$(foreach corner,$(HANDOFF_CORNERS),\
		cp $(call handoff_lib,$(1),$(2),$(corner)) $$out/$(2)_$(corner).lib; \
		cp $(call signoff.$(1),$(2))/parasitics/$(spef_corner.$(corner)).spef $$out/$(2)_$(corner).spef;) \
	mkdir -p $(HANDOFF_WORK)/$(1)/arrival; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_arrival,$(1),$(2),$(corner))) \
	python3 scripts/handoff_sdc.py --level $(2) --grade $(GRADE) --out $$out \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrival/$(2)_$(corner).txt) || exit 1; \
	if grep -l -e /opt/signoff -e at_mean_arrival $$out/*.sdc; then \
		echo "FAIL handoff: the constraints of $(2) above still read the sign-off helper"; exit 1; \
	fi;

# Liberty of a corner for the clock arrival, with the partitions' models at the top
# $(call arrival_libs,REVISION,LEVEL,CORNER)
arrival_libs = $(call lib_set,$(spef_corner.$(3))) $(MACRO_LIB_FILES) \
	$(if $(filter bojnice_eq,$(2)),$(call handoff_partition_libs,$(1),$(3)))

# Measure the clock arrival of a level at one corner
# The hand-off constraints carry it as numbers, so that they read without the
# sign-off command's helper. The run takes the reference register from the
# sign-off run's timing record, which is the same in both modes.
# $(call handoff_arrival,REVISION,LEVEL,CORNER)
handoff_arrival = log=$(HANDOFF_WORK)/$(1)/arrival/$(2)_$(3).log; \
	ARRIVAL_CORNER=$(3) ARRIVAL_DB=$(layout.$(1).$(2))/final.odb \
	ARRIVAL_SPEF=$(call signoff.$(1),$(2))/parasitics/$(spef_corner.$(3)).spef \
	ARRIVAL_RECORD=$(call signoff.$(1),$(2))/timing/func/$(spef_corner.$(3))/sta.tsv \
	ARRIVAL_LIBS="$(call arrival_libs,$(1),$(2),$(3))" SDC_FILE=constraints/$(2).sdc \
	ARRIVAL_OUT=$(HANDOFF_WORK)/$(1)/arrival/$(2)_$(3).txt \
	$(run_pnr) scripts/port_arrival.tcl > $$log 2>&1; \
	grep -E "^(port-arrival|FAIL port-arrival|Error|\[ERROR)" $$log; \
	tail -n 1 $$log | grep -q "^PASS port-arrival:" \
	|| { echo "FAIL handoff: no clock arrival of $(2) at the $(3) corner of $(1), see $$log"; exit 1; };

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Tables of the integration notes
# The pin order is measured on revision 1, and every other revision is held
# to it above. The scan table has a column for each revision built.
# The faster grade writes its tables beside its views and must match the
# nominal grade's, which the integration notes give for both. The short
# derivative's tables stand in the notes apart, with _short in their names.
HANDOFF_DOC_DIR = $(if $(GRADE_SUFFIX),$(HANDOFF_DIR)/doc,doc)
HANDOFF_DOC_SUFFIX = $(if $(filter short,$(OUTLINE)),_short)
handoff-docs: SHELL = /bin/bash
handoff-docs: $(HANDOFF_REVISIONS:%=handoff-%)
	@mkdir -p $(HANDOFF_DOC_DIR)
	@python3 scripts/pin_order.py $(foreach level,$(HANDOFF_LEVELS),$(layout.rev1.$(level))/final.def) \
		--rst $(HANDOFF_DOC_DIR)/pin_order.rst
	@python3 scripts/scan_table.py --out $(HANDOFF_DOC_DIR)/scan_chains.rst --level eq_lane:0,4,8,12 --level eq_train:16 \
		--level bojnice_eq: $(foreach revision,$(HANDOFF_REVISIONS),--revision "revision $(revision:rev%=%)" \
		$(foreach level,$(HANDOFF_LEVELS),$(layout.$(revision).$(level))/scan_chains.txt))
ifneq ($(GRADE_SUFFIX),)
	@for table in pin_order scan_chains; do \
		tail -n +2 $(HANDOFF_DOC_DIR)/$$table.rst | cmp -s - <(tail -n +2 doc/$${table}$(HANDOFF_DOC_SUFFIX).rst) \
		|| { echo "FAIL handoff: the $(PENDING_GRADE) build's $$table table differs from doc/$${table}$(HANDOFF_DOC_SUFFIX).rst"; exit 1; }; \
		echo "handoff: the $(PENDING_GRADE) build's $$table table equals doc/$${table}$(HANDOFF_DOC_SUFFIX).rst"; \
	done
endif

# Timing agreement of the hand-off constraints with the project's own
# Each level and revision is timed at the slow and the fast corner on the
# layout database and parasitics of its sign-off run, once with the project's
# functional constraints and once with the hand-off's, and every endpoint's
# setup and hold slack at a register must agree within 1 ps, and no port may
# read more than 1 ps better under the hand-off constraints.
# Both sides run in OpenROAD, the timer that sign-off runs, so that the
# project's constraints resolve their reference register as sign-off does.
# The layout tool reads the sign-off helper with the kit's SRAMs counted
# among a clock's registers (they carry no macro flag in their Liberty),
# which moves the reference register by up to 1.5 ps (see the README,
# open items).
AGREE_CORNERS = slow fast
AGREE_TIMER = openroad -no_init -no_splash -threads $(PNR_THREADS) -exit
.PHONY: handoff-agreement
handoff-agreement:
	@failed=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(AGREE_CORNERS),\
		$(call agreement,$(revision),$(level),$(corner))))) \
	test $$failed = 0 || { echo "FAIL handoff-agreement: see above"; exit 1; }; \
	echo "PASS handoff-agreement: $(HANDOFF_REVISIONS), every level at $(AGREE_CORNERS)"

# $(call agreement,REVISION,LEVEL,CORNER)
agreement = work=$(HANDOFF_WORK)/$(1)/agree; mkdir -p $$work; \
	for side in project handoff; do \
		if [ $$side = project ]; then sdc=constraints/$(2)$(GRADE_SUFFIX).func.sdc; \
		else sdc=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).func.sdc; fi; \
		rm -f $$work/$(2)_$(3).$$side.tsv; \
		AGREE_CORNER=$(3) AGREE_DB=$(call signoff.$(1),$(2))/layout/final.odb \
		AGREE_SPEF=$(call signoff.$(1),$(2))/parasitics/$(spef_corner.$(3)).spef \
		AGREE_LIBS="$(call arrival_libs,$(1),$(2),$(3))" AGREE_SDC=$$sdc \
		AGREE_OUT=$$work/$(2)_$(3).$$side.tsv \
		$(AGREE_TIMER) scripts/sdc_agreement.tcl > $$work/$(2)_$(3).$$side.log 2>&1; \
		tail -n 1 $$work/$(2)_$(3).$$side.log | grep -q "^PASS sdc-agreement:" \
		|| { tail -n 1 $$work/$(2)_$(3).$$side.log; echo "FAIL sdc-agreement: $(1) $(2) $(3) $$side, see $$work"; failed=1; }; \
	done; \
	python3 scripts/sdc_agreement.py --label "$(1) $(2) $(3)" $$work/$(2)_$(3).project.tsv \
		$$work/$(2)_$(3).handoff.tsv || failed=1;

# Hand-off views of both revisions, after every sign-off run
SIGNOFF_STEPS += "handoff" "handoff-agreement"
