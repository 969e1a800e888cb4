# SPARE TRIAL
# A metal-only change on a copy of each level's routed database: the two inverters of one spare group are put in
# series at a configuration register's data input and only the touched nets are routed again. The trial's DEF,
# netlist, database and GDS go to SPARE_TRIAL_DIR/LEVEL; the released files stay as they are. The sign-off
# configurations *_spare_trial.toml judge them against the released DEF.
SPARE_TRIAL_DIR ?= $(BUILD)/spare_trial
SPARE_TRIAL_CPUS ?=
SPARE_TRIAL_TASKSET = $(if $(SPARE_TRIAL_CPUS),taskset -c $(SPARE_TRIAL_CPUS))
SPARE_TRIAL_PART = $(SPARE_TRIAL_DIR)/dpc_part
SPARE_TRIAL_TOP = $(SPARE_TRIAL_DIR)/thrasher_dpc

SPARE_TRIAL_PART_IN = $(DPC_PART_COMMON) flow/common/abstract.tcl flow/common/spare_eco_trial.tcl \
	$(DPC_PART_DIR)/7_route.odb
SPARE_TRIAL_TOP_IN = $(TOP_COMMON) flow/common/spare_eco_trial.tcl $(TOP_DIR)/5_eco.odb

.PHONY: spare-trial spare-trial-dpc_part spare-trial-thrasher_dpc spare-trial-inputs-changed
spare-trial-inputs-changed:

# $(call spare_trial_stamp,LEVEL,INPUTS)
define spare_trial_stamp
$(SPARE_TRIAL_DIR)/$(1)/stamps/trial.sha256: $(2) spare-trial-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call spare_trial_stamp,dpc_part,$(SPARE_TRIAL_PART_IN)))
$(eval $(call spare_trial_stamp,thrasher_dpc,$(SPARE_TRIAL_TOP_IN)))

$(SPARE_TRIAL_PART)/final.def $(SPARE_TRIAL_PART)/final.v &: $(SPARE_TRIAL_PART)/stamps/trial.sha256
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(SPARE_TRIAL_PART)/logs
	$(DPC_PART_ENV) FLOW_LEVEL=dpc_part FLOW_TRIAL=$(SPARE_TRIAL_PART) $(SPARE_TRIAL_TASKSET) \
	    $(PNR) flow/common/spare_eco_trial.tcl > $(SPARE_TRIAL_PART)/logs/spare_trial.log 2>&1 \
	    || { tail -30 $(SPARE_TRIAL_PART)/logs/spare_trial.log; exit 1; }
	@cat $(SPARE_TRIAL_PART)/reports/summary.rpt

$(SPARE_TRIAL_TOP)/final.def $(SPARE_TRIAL_TOP)/final.v &: $(SPARE_TRIAL_TOP)/stamps/trial.sha256
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(SPARE_TRIAL_TOP)/logs
	$(TOP_ENV) FLOW_LEVEL=thrasher_dpc FLOW_TRIAL=$(SPARE_TRIAL_TOP) $(SPARE_TRIAL_TASKSET) \
	    $(PNR) flow/common/spare_eco_trial.tcl > $(SPARE_TRIAL_TOP)/logs/spare_trial.log 2>&1 \
	    || { tail -30 $(SPARE_TRIAL_TOP)/logs/spare_trial.log; exit 1; }
	@cat $(SPARE_TRIAL_TOP)/reports/summary.rpt

# GDS
# Each level's own streaming script and cells, as for its released GDS.
$(SPARE_TRIAL_PART)/final.gds: $(SPARE_TRIAL_PART)/final.def flow/dpc_part/stream_gds.py
	$(SPARE_TRIAL_TASKSET) klayout -zz -r flow/dpc_part/stream_gds.py \
	    -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef)" \
	    -rd cells="$(DPC_PART_GDS_CELLS)" -rd empty='$(DPC_PART_GDS_EMPTY)' \
	    > $(SPARE_TRIAL_PART)/logs/gds.log 2>&1 || { tail -30 $(SPARE_TRIAL_PART)/logs/gds.log; exit 1; }
	@tail -2 $(SPARE_TRIAL_PART)/logs/gds.log

$(SPARE_TRIAL_TOP)/final.gds: $(SPARE_TRIAL_TOP)/final.def flow/thrasher_dpc/stream_gds.py $(TOP_PART_LEF) $(TOP_PART_GDS)
	$(SPARE_TRIAL_TASKSET) klayout -zz -r flow/thrasher_dpc/stream_gds.py \
	    -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_PART_LEF)" \
	    -rd cells="$(TOP_GDS_CELLS)" -rd blocks="$(TOP_PART_GDS)" -rd empty='$(TOP_GDS_EMPTY)' \
	    > $(SPARE_TRIAL_TOP)/logs/gds.log 2>&1 || { tail -30 $(SPARE_TRIAL_TOP)/logs/gds.log; exit 1; }
	@tail -3 $(SPARE_TRIAL_TOP)/logs/gds.log

spare-trial-dpc_part: $(SPARE_TRIAL_PART)/final.gds
spare-trial-thrasher_dpc: $(SPARE_TRIAL_TOP)/final.gds
spare-trial: spare-trial-dpc_part spare-trial-thrasher_dpc

# SPARE FLOP TRIAL
# On a copy of the routed top (SPARE_FLOP_TRIAL_IN) one spare flop is clocked from its nearest leaf net of the tree
# and takes its data from a register on that leaf, and only the leaf, the data net and the group's tie net are routed
# again. The trial's DEF, netlist, database and GDS go to SPARE_FLOP_TRIAL_DIR, with timing on extracted wires before
# and after the change in every mode, the clock tree of the start and trial DEFs, and the kit's rule deck on a clip
# round the change beside the same clip of the start. signoff/thrasher_dpc_flop_trial.toml judges the trial's DEF.
SPARE_FLOP_TRIAL_DIR ?= $(BUILD)/spare_flop_trial
SPARE_FLOP_TRIAL_IN ?= $(TOP_LAST_ODB)
SPARE_FLOP_TRIAL_START ?= $(TOP_DIR)/final.def
SPARE_FLOP_TRIAL_START_GDS ?= $(TOP_DIR)/final.gds
SPARE_FLOP_MODES ?= func shift bist
SPARE_FLOP_DIR = $(SPARE_FLOP_TRIAL_DIR)
SPARE_FLOP_ENV = $(TOP_ENV) FLOW_TRIAL=$(SPARE_FLOP_DIR)
SPARE_FLOP_IN = $(TOP_COMMON) flow/common/spare_flop_trial.tcl $(SPARE_FLOP_TRIAL_IN)

.PHONY: spare-flop-trial spare-flop-timing spare-flop-tree spare-flop-drc

$(SPARE_FLOP_DIR)/stamps/trial.sha256: $(SPARE_FLOP_IN) spare-trial-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(SPARE_FLOP_IN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_FLOP_DIR)/final.def $(SPARE_FLOP_DIR)/final.v &: $(SPARE_FLOP_DIR)/stamps/trial.sha256
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(SPARE_FLOP_DIR)/logs
	$(SPARE_FLOP_ENV) FLOW_TRIAL_INPUT=$(SPARE_FLOP_TRIAL_IN) $(SPARE_TRIAL_TASKSET) \
	    $(PNR) flow/common/spare_flop_trial.tcl > $(SPARE_FLOP_DIR)/logs/trial.log 2>&1 \
	    || { tail -30 $(SPARE_FLOP_DIR)/logs/trial.log; exit 1; }
	@cat $(SPARE_FLOP_DIR)/reports/summary.rpt

# Before the change from the input database, after it from the trial's.
$(SPARE_FLOP_DIR)/reports/timing.txt: $(SPARE_FLOP_DIR)/final.def flow/common/spare_flop_timing.tcl
	@rm -f $(SPARE_FLOP_DIR)/reports/timing_*.rpt
	for stage in before after; do for mode in $(SPARE_FLOP_MODES); do \
	    database=$(SPARE_FLOP_DIR)/spare_flop_trial.odb; [ $$stage = after ] || database=$(SPARE_FLOP_TRIAL_IN); \
	    $(SPARE_FLOP_ENV) FLOW_TIMING_DB=$$database FLOW_TIMING_STAGE=$$stage SIGNOFF_MODE=$$mode $(SPARE_TRIAL_TASKSET) \
	        $(PNR) flow/common/spare_flop_timing.tcl > $(SPARE_FLOP_DIR)/logs/timing_$${stage}_$$mode.log 2>&1 \
	        || { tail -30 $(SPARE_FLOP_DIR)/logs/timing_$${stage}_$$mode.log; exit 1; }; \
	done; done
	for stage in before after; do for mode in $(SPARE_FLOP_MODES); do \
	    echo "$$stage $$mode"; grep -E "other sinks|setup" $(SPARE_FLOP_DIR)/reports/timing_$${stage}_$$mode.rpt \
	        || { echo "timing_$${stage}_$$mode.rpt has no leaf or slack lines"; exit 1; }; \
	done; done > $@.new
	@mv $@.new $@
	@cat $@

$(SPARE_FLOP_DIR)/reports/clock_tree.txt: $(SPARE_FLOP_DIR)/final.def $(SPARE_FLOP_TRIAL_START) \
	    scripts/clock_tree_compare.py
	$(PYTHON) scripts/clock_tree_compare.py --start $(SPARE_FLOP_TRIAL_START) --final $(SPARE_FLOP_DIR)/final.def \
	    --sink $$(awk '$$1 == "flop" {print $$2 "/CLK"}' $(SPARE_FLOP_DIR)/reports/choice.txt) \
	    --lef $(TOP_FLOORPLAN_LEFS) --report $@.new > $(SPARE_FLOP_DIR)/logs/clock_tree.log 2>&1; \
	    status=$$?; cat $(SPARE_FLOP_DIR)/logs/clock_tree.log; [ $$status -eq 0 ] && mv $@.new $@

$(SPARE_FLOP_DIR)/final.gds: $(SPARE_FLOP_DIR)/final.def flow/thrasher_dpc/stream_gds.py $(TOP_PART_LEF) $(TOP_PART_GDS)
	$(SPARE_TRIAL_TASKSET) klayout -zz -r flow/thrasher_dpc/stream_gds.py \
	    -rd def_file=$< -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_PART_LEF)" \
	    -rd cells="$(TOP_GDS_CELLS)" -rd blocks="$(TOP_PART_GDS)" -rd empty='$(TOP_GDS_EMPTY)' \
	    > $(SPARE_FLOP_DIR)/logs/gds.log 2>&1 || { tail -30 $(SPARE_FLOP_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(SPARE_FLOP_DIR)/logs/gds.log

# The kit's deck on a clip round the change in the start's and the trial's GDS (make eco-clip-drc).
$(SPARE_FLOP_DIR)/drc/markers.txt: $(SPARE_FLOP_DIR)/final.gds $(SPARE_FLOP_TRIAL_START_GDS) scripts/clip_drc.py
	$(MAKE) --no-print-directory eco-clip-drc ECO_CLIP_DIR=$(SPARE_FLOP_DIR)/drc \
	    ECO_BASE_DEF=$(SPARE_FLOP_TRIAL_START) ECO_BASE_GDS=$(SPARE_FLOP_TRIAL_START_GDS) \
	    ECO_PATCHED_DEF=$(SPARE_FLOP_DIR)/final.def ECO_PATCHED_GDS=$(SPARE_FLOP_DIR)/final.gds

spare-flop-trial: $(SPARE_FLOP_DIR)/final.gds $(SPARE_FLOP_DIR)/reports/timing.txt \
	$(SPARE_FLOP_DIR)/reports/clock_tree.txt
spare-flop-timing: $(SPARE_FLOP_DIR)/reports/timing.txt
spare-flop-tree: $(SPARE_FLOP_DIR)/reports/clock_tree.txt
spare-flop-drc: $(SPARE_FLOP_DIR)/drc/markers.txt
