BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include flow/dpc_part.mk
-include flow/thrasher_dpc.mk
include tests/tests.mk
include scripts/checks.mk

.PHONY: all ci model bench mutants early clean-signoff

all: dpc_part-place

# RUN-TIME KIT VIEWS
$(BUILD)/kit/fakeregfile_%.lib: scripts/lib_zero_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/lib_zero_power.py $(KIT_LIB_DIR)/fakeregfile_$*.lib $@

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# CHECKS
bench:
	signoff run signoff/dpc_part.toml --only lock,design,bench --out $(BUILD)/ci/dpc_part_bench
	signoff run signoff/thrasher_dpc.toml --only lock,design,bench --out $(BUILD)/ci/thrasher_dpc_bench

ci:
	bash scripts/ci.sh
