# Protocol models, checked with rumur

BUILD ?= ../build/models
THREADS ?= 4
MODELS := fragment_protocol ingress_pipeline

RUMUR := $(shell command -v rumur 2>/dev/null)

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
ifeq ($(RUMUR),)
	@echo "rumur not found: install the rumur package to check the models" >&2
	@exit 1
endif
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property or a deadlock
$(BUILD)/%.log: $(BUILD)/%
	$(BUILD)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "states, " $@

clean:
	rm -rf $(BUILD)
