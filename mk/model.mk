MODEL_SOURCE_DIR ?= model/murphi
MODEL_BUILD_DIR ?= build/model_check
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := bpu_messages bpu_merge

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_BINARIES := $(addprefix $(MODEL_BUILD_DIR)/,$(MODELS))

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addsuffix .c,$(MODEL_BINARIES)): $(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	mkdir -p $(MODEL_BUILD_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits nonzero on an error and on a cover point never reached.
# The time limit fails a model that has outgrown its five minutes.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD_DIR)/%
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD_DIR)/$*.log
	grep "states, " $(MODEL_BUILD_DIR)/$*.log

# one verifier at a time, so that a run never takes more than its threads
model-bpu_merge: | model-bpu_messages
