# SPEED GRADE
# GRADE picks the grade of sdc/grades.tcl (900m or 1g). Each grade builds in a folder of its own, and
# its sign-off names end in the grade for all but 900m.
GRADE ?= 900m
export DPC_GRADE := $(GRADE)
GRADE_SUFFIX := $(if $(filter 900m,$(GRADE)),,_$(GRADE))
GRADE_PERIOD_NS := $(shell tclsh sdc/grades.tcl $(GRADE) period_ns)
GRADE_PERIOD_PS := $(shell tclsh sdc/grades.tcl $(GRADE) period_ps)
GRADE_SRAM_MW := $(shell tclsh sdc/grades.tcl $(GRADE) sram_mw)
$(if $(GRADE_PERIOD_NS),,$(error GRADE=$(GRADE) is not in sdc/grades.tcl))
BUILD ?= $(if $(GRADE_SUFFIX),build/$(GRADE),build)
PART_NAME := dpc_part$(GRADE_SUFFIX)
TOP_NAME := thrasher_dpc$(GRADE_SUFFIX)
SIGNOFF_BUILD := $(if $(GRADE_SUFFIX),-D build=$(BUILD))
# The grade and its table are inputs of every synthesis and stage, through this file, rewritten only when the grade
# changes.
GRADE_STAMP := $(BUILD)/grade.txt
$(shell mkdir -p $(BUILD) && { [ "$$(cat $(GRADE_STAMP) 2>/dev/null)" = "$(GRADE)" ] || echo $(GRADE) > $(GRADE_STAMP); })
GRADE_INPUTS := sdc/grades.tcl $(GRADE_STAMP)
PYTHON ?= python3

include tools/tools.mk
include flow/dpc_part.mk
-include flow/thrasher_dpc.mk
include flow/spare_trial.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/hold.mk
include scripts/ir.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/eco.mk
include scripts/grade.mk
include scripts/abstract.mk
include scripts/clock.mk

.PHONY: all ci signoff signoff-sources model bench grades grades-check grades-check-self-test doc-picture

all: dpc_part-place

# RUN-TIME KIT VIEWS
$(BUILD)/kit/fakeregfile_%.lib: scripts/lib_zero_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/lib_zero_power.py $(KIT_LIB_DIR)/fakeregfile_$*.lib $@

# README PICTURES
# The committed pictures are drawn from the routed top at 1 um a pixel and from the routed partition, its cells,
# register files and straps without the signal wiring, at 0.2 um a pixel. A grade's pictures end in its suffix.
doc-picture: $(TOP_DIR)/final.def flow/thrasher_dpc/picture.tcl $(DPC_PART_DIR)/final.def flow/dpc_part/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_STAGE=final PICTURE_LAYERS=routed PICTURE_RESOLUTION=1.0 PICTURE_FILE=doc/layout$(GRADE_SUFFIX).png \
	    openroad -no_init -exit flow/thrasher_dpc/picture.tcl > $(BUILD)/doc_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/doc_picture.log; exit 1; }
	FLOW_RESULTS=$(DPC_PART_DIR) FLOW_PICTURE_DEF=$(DPC_PART_DIR)/final.def FLOW_PICTURE=doc/dpc_part$(GRADE_SUFFIX).png \
	    FLOW_PICTURE_LAYERS=cells FLOW_PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/dpc_part/picture.tcl > $(BUILD)/doc_picture_part.log 2>&1 \
	    || { tail -20 $(BUILD)/doc_picture_part.log; exit 1; }

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# CHECKS
bench:
	signoff run signoff/$(PART_NAME).toml --only lock,design,bench --out $(BUILD)/ci/$(PART_NAME)_bench
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench --out $(BUILD)/ci/$(TOP_NAME)_bench

# The files written from the grade table: the partition's port budgets for each grade, and the 1 GHz design
# descriptions. grades-check fails where a committed one differs; its self-test feeds it a changed table.
grades:
	$(PYTHON) scripts/grades.py write

grades-check:
	$(PYTHON) scripts/grades.py check

grades-check-self-test:
	@mkdir -p $(BUILD)/grades_self_test
	@sed 's/core_period 1000.0/core_period 999.0/' sdc/grades.tcl > $(BUILD)/grades_self_test/grades.tcl
	@! $(PYTHON) scripts/grades.py check --grades $(BUILD)/grades_self_test/grades.tcl \
	    > $(BUILD)/grades_self_test/check.log 2>&1 \
	    && grep -q "GRADES FAIL: signoff/dpc_part_1g.ports.toml differs" $(BUILD)/grades_self_test/check.log \
	    && grep -q "GRADES FAIL: designs/thrasher_dpc_1g.json differs" $(BUILD)/grades_self_test/check.log \
	    && echo "grades self-test: a changed 1 GHz period failed the check" \
	    || { echo "grades self-test: a changed table passed"; cat $(BUILD)/grades_self_test/check.log; exit 1; }

ci:
	bash scripts/ci.sh

# FEED POINTS
# The partition's feed points are where the top's via stacks land on its M6 pins, the top's are its bumps. Both are
# written by the flow and kept in signoff/, where the configurations include them.
# Every grade keeps release 1.4's bumps and grid, so the power stage must write the files committed here: it
# compares them and fails where they differ.
signoff-sources: $(TOP_DIR)/2_power.odb
	$(PYTHON) scripts/check_stacks.py --def $(TOP_DIR)/2_power.def --lef $(TOP_PART_LEF) \
	    --sources $(TOP_DIR)/dpc_part_power_sources.toml
	cmp $(TOP_DIR)/dpc_part_power_sources.toml signoff/dpc_part.sources.toml
	cmp $(TOP_DIR)/power_sources.toml signoff/thrasher_dpc.sources.toml

# WHOLE SIGN-OFF
# Both levels from the netlist to GDS, the sign-off command at each level (one at a time), then the
# project's own checks. Each step runs even when an earlier sign-off fails.
# SIGNOFF_JOBS pins the command's core count; SIGNOFF_FLAGS takes --record to write runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: dpc_part-final dpc_part-gds dpc_part-views synth-thrasher_dpc top-gds handoff-views signoff-sources
	-signoff run signoff/$(PART_NAME).toml $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART_NAME)
	-signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_NAME)
	$(MAKE) scan-check reset-check bist-fault own-checks
