MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_OUT ?= $(MODEL_DIR)../build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := dpc_messages dpc_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_OUT)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a verifier that runs past five minutes counts as a failure
$(addprefix model-,$(MODELS)): model-%: $(MODEL_OUT)/%
	timeout 300 $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	tail -n 8 $(MODEL_OUT)/$*.log
