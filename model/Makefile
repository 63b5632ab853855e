BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
THREADS ?= 2
TIMEOUT ?= 300
MODELS = ldq_message ldq_pipeline

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

# a model passes only when the verifier exits cleanly within the time limit and reports no error
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@/usr/bin/time -f "model $@: %e s" timeout $(TIMEOUT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired|error|failed|violated|^model" $(BUILD)/$@.log | tail -5; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "model $@ FAILED (exit $$status), see $(BUILD)/$@.log"; exit 1; fi
