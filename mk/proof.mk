# Arithmetic lowering ahead of synthesis

YOSYS ?= yosys

# Resynthesize when the lowering is switched
ifdef STATS_LOWERED
$(BUILD)/synth.v: $(BUILD)/stats_lowered.txt
$(BUILD)/stats_lowered.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(STATS_LOWERED) | cmp -s - $@ || echo $(STATS_LOWERED) > $@
endif

ifdef SYNTH_SOURCE
$(BUILD)/synth.v: $(SYNTH_SOURCE)

# Fail on a partition instance that still carries parameters, which layout
# tools refuse on a hardened block.
$(SYNTH_SOURCE): $(BUILD)/synth.sum flow/top_arith.tcl
	@echo "arith: $(DESIGN)"
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(BUILD)/arith.log -c flow/top_arith.tcl > /dev/null || { tail -20 $(BUILD)/arith.log; exit 1; }
	@awk '/^  cell \\(eq_lane|eq_train) /{box=1; next} /^  end/{box=0} box && /parameter/{print "arith: partition parameter left: " $$0; bad=1} END{exit bad}' $@ \
		|| { rm -f $@; exit 1; }
endif
