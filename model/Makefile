MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_OUT ?= $(MODEL_DIR)../build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIMIT := 300
MODELS := dpc_messages dpc_pipeline

.PHONY: model variants $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_OUT)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a verifier that runs past five minutes counts as a failure
$(addprefix model-,$(MODELS)): model-%: $(MODEL_OUT)/%
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -n 40 $(MODEL_OUT)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	tail -n 8 $(MODEL_OUT)/$*.log

# BUG VARIANTS
# Each line of variants.txt gives a model, a variant name, a sed edit of its constants and the
# messages the verifier may stop with, separated by bars. The threads can meet a different error
# first from run to run. A variant that finishes without one of those messages fails the target.
variants:
	mkdir -p $(MODEL_OUT)/variants
	grep -v '^#' $(MODEL_DIR)variants.txt | while IFS='|' read -r model name edit expect; do \
	  out=$(MODEL_OUT)/variants/$$name; \
	  sed -e "$$edit" $(MODEL_DIR)$$model.m > $$out.m || exit 1; \
	  if cmp -s $(MODEL_DIR)$$model.m $$out.m; then echo "$$name: edit changed nothing"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$out.c $$out.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1; \
	  if ! grep -q "$$expect" $$out.log; then echo "$$name: expected '$$expect'"; tail -n 20 $$out.log; exit 1; fi; \
	  echo "$$name: $$(grep -A 2 'error trace for' $$out.log | tail -n 1 | sed 's/^[[:space:]]*//'), $$(grep -E 'states, ' $$out.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
