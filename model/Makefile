# Reference count models

BUILD := $(abspath ../build/model)
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
RUMUR := rumur

# One thread keeps the search order fixed, so a counterexample is the shortest and repeats
RUMURFLAGS := --threads 1 --colour off
MODELS := refcount_messages subbank_pipeline

# The pipeline model may idle forever once it is drained, so only a state without any move is a deadlock
DEADLOCK_refcount_messages := stuttering
DEADLOCK_subbank_pipeline := stuck

# Each variant turns one mechanism off and must fail
VARIANTS := refcount_messages.MATCH_BLOCKING \
	subbank_pipeline.FORWARDING \
	subbank_pipeline.MATCH_BLOCKING \
	subbank_pipeline.MASKED_WRITEBACK \
	subbank_pipeline.WRITEBACK_FIRST

.PHONY: all check variants clean rumur

all: check variants

check: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

rumur:
	@command -v $(RUMUR) >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# Check a model
$(BUILD)/%.pass: %.m | rumur
	@mkdir -p $(BUILD)
	@echo "model $*: generating the verifier"
	$(RUMUR) $(RUMURFLAGS) --deadlock-detection $(DEADLOCK_$*) -o $(BUILD)/$*.c $(CURDIR)/$<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking"
	@if $(BUILD)/$* > $(BUILD)/$*.log 2>&1; then \
		grep -E 'states, .* rules fired|hit [0-9]+ times' $(BUILD)/$*.log; \
		echo "model $*: passed"; \
		touch $@; \
	else \
		sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$*.log | head -60; \
		echo "model $*: FAILED, full trace in $(BUILD)/$*.log"; \
		exit 1; \
	fi

# Build a variant with one constant set to false, and keep its trace
.SECONDEXPANSION:
$(BUILD)/%.fail: $$(basename $$*).m | rumur
	@mkdir -p $(BUILD)
	@echo "variant $*: generating the verifier"
	sed 's/^  $(subst .,,$(suffix $*)) : true;/  $(subst .,,$(suffix $*)) : false;/' $< > $(BUILD)/$*.m
	@grep -q '^  $(subst .,,$(suffix $*)) : false;' $(BUILD)/$*.m
	$(RUMUR) $(RUMURFLAGS) --deadlock-detection $(DEADLOCK_$(basename $*)) -o $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "variant $*: checking, a failure is expected"
	@if $(BUILD)/$* > $(BUILD)/$*.log 2>&1; then \
		echo "variant $*: FAILED, no error found, so the check does not see this mechanism"; \
		exit 1; \
	elif grep -q 'error(s) found' $(BUILD)/$*.log; then \
		grep -E 'failed' $(BUILD)/$*.log | head -1; \
		echo "variant $*: failed as expected, trace in $(BUILD)/$*.log"; \
		touch $@; \
	else \
		tail -5 $(BUILD)/$*.log; \
		echo "variant $*: FAILED, the verifier stopped without a result"; \
		exit 1; \
	fi

clean:
	rm -rf $(BUILD)
