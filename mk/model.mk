# Protocol models

# keep the includer's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := credit qm_pipeline

# Each switch below must make its model fail, so the checks are seen to bite.
MODEL_FAULTS := credit.NO_EOC_DISCARD credit.NO_SLOT_CHECK credit.U_OPEN_ENTRIES_ONLY \
  qm_pipeline.WRITE_OTHER_BUFFER_ON_COLLISION qm_pipeline.EARLY_OPEN_RESPONSE \
  qm_pipeline.FORGET_EARLY_RESPONSE

RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-check model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.fault.m

model: model-check model-faults

model-check: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fails)

# Generate and compile the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.fault.c: $(MODEL_BUILD)/%.fault.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a model, which must finish within the time limit with no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 6 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAILED (exit $$status)"; exit 1; fi
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: FAILED (no result line)"; exit 1; }
	@echo "model $*: passed"
	@touch $@

# Copy a model with one switch set true
define MODEL_FAULT_COPY
$(MODEL_BUILD)/$(1).fault.m: $(MODEL_SOURCE)/$(firstword $(subst ., ,$(1))).m
	@mkdir -p $(MODEL_BUILD)
	@grep -q "^  $(lastword $(subst ., ,$(1))): false;" $$< || { echo "model: no switch $(1)"; exit 1; }
	sed "s/^  $(lastword $(subst ., ,$(1))): false;/  $(lastword $(subst ., ,$(1))): true;/" $$< > $$@
endef
$(foreach fault,$(MODEL_FAULTS),$(eval $(call MODEL_FAULT_COPY,$(fault))))

# Run a faulty copy, which must stop on an error with a trace
$(MODEL_BUILD)/%.fails: $(MODEL_BUILD)/%.fault.verifier
	@echo "model fault $*: running"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.fault.log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "model fault $*: FAILED (exit $$status, expected a counterexample)"; exit 1; fi
	@grep -q "error trace for the error" $(MODEL_BUILD)/$*.fault.log || { echo "model fault $*: FAILED (no trace)"; exit 1; }
	@grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.fault.log | tail -n 1
	@echo "model fault $*: counterexample found as expected"
	@touch $@

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
