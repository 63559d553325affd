# Protocol models

MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := table_messages train_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# Generate the verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --output $@ $<

# Compile the verifier
$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Check the model, keeping the log and failing on any error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@rm -f $@
	@$< > $@.partial 2>&1 || { grep -v "states explored in" $@.partial | tail -n 60; echo "model: $* failed, trace in $@.partial"; exit 1; }
	@grep -q "No error found" $@.partial || { echo "model: $* failed, see $@.partial"; exit 1; }
	@grep "states, " $@.partial | sed "s/^[[:space:]]*/model: $* /"
	@mv $@.partial $@
