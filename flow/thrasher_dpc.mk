# TOP FLOW
# Stages of thrasher_dpc from the netlist to the routed database and its GDS. PNR is the router's command for a Tcl
# script that ends with the script (tools/tools.mk). The partition comes in as the hand-off views and GDS of its own
# flow. A stage runs again when the content of one of its inputs changes: each stage's inputs are hashed into a stamp
# that is rewritten only when the hashes differ. TOP_CPUS, a CPU list for taskset, pins the runs.
TOP_DIR ?= $(BUILD)/thrasher_dpc
TOP_NETLIST ?= $(BUILD)/synth/thrasher_dpc/thrasher_dpc.v
TOP_SDC ?= sdc/thrasher_dpc.sdc
TOP_PART_LEF ?= $(DPC_PART_VIEWS)/dpc_part.lef
TOP_PART_LIB ?= $(DPC_PART_VIEWS)/dpc_part_SS.lib
TOP_PART_FAST_LIB ?= $(DPC_PART_VIEWS)/dpc_part_FF.lib
TOP_PART_GDS ?= $(DPC_PART_DIR)/final.gds
# Each grade lays out the current netlist in stages 1 to 5 around its own partition's views, and its final stage and
# views start from its own ECO.
TOP_LAST_ODB ?= $(TOP_DIR)/5_eco.odb
# Register inputs that the flat check lists for one delay cell each, one list a grade, and the pins whose paths the
# ECO sizes up for setup, where a grade has such a list.
TOP_ECO_HOLD_PINS ?= flow/thrasher_dpc/eco_hold_pins$(GRADE_SUFFIX).txt
TOP_ECO_SETUP_PINS ?= $(wildcard flow/thrasher_dpc/eco_setup_pins$(GRADE_SUFFIX).txt)
TOP_THREADS ?= $(TOOL_THREADS)
TOP_CPUS ?=

# The clock nets' parasitics by the sign-off's method of extraction (flow/common/extract_spef.tcl), from the routed
# layout, for pruning, the ECO and the final stage.
TOP_ROUTE_CLOCK_SPEF ?= $(TOP_DIR)/clock_nets_route.spef
TOP_CLOCK_SPEF ?= $(TOP_ROUTE_CLOCK_SPEF)

TOP_ENV = FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) FLOW_MACRO_LIB=$(REGISTER_FILE_LIB) FLOW_RESULTS=$(TOP_DIR) \
	FLOW_THREADS=$(TOP_THREADS) FLOW_PART_LEF=$(TOP_PART_LEF) FLOW_PART_LIB=$(TOP_PART_LIB) \
	FLOW_PART_FAST_LIB=$(TOP_PART_FAST_LIB) FLOW_CLOCK_SPEF=$(TOP_CLOCK_SPEF) FLOW_TOP_LAST=$(TOP_LAST_ODB) \
	FLOW_ECO_HOLD_PINS=$(TOP_ECO_HOLD_PINS) FLOW_ECO_SETUP_PINS=$(TOP_ECO_SETUP_PINS)
TOP_COMMON = flow/common/setup.tcl flow/common/spares.tcl $(ROUTER_STEPS) flow/thrasher_dpc/settings.tcl $(TOP_SDC) $(GRADE_INPUTS) $(REGISTER_FILE_LIB) $(TOP_PART_LEF) \
	$(TOP_PART_LIB) $(TOP_PART_FAST_LIB)

TOP_FLOORPLAN_IN = $(TOP_COMMON) flow/common/scan.tcl flow/thrasher_dpc/floorplan.tcl $(TOP_NETLIST)
TOP_POWER_IN = $(TOP_COMMON) flow/thrasher_dpc/power.tcl $(TOP_DIR)/1_floorplan.odb
TOP_PLACE_IN = $(TOP_COMMON) flow/common/scan.tcl flow/thrasher_dpc/place.tcl flow/thrasher_dpc/scan_stitch.tcl \
	$(TOP_DIR)/2_power.odb
TOP_CTS_IN = $(TOP_COMMON) flow/common/scan.tcl flow/thrasher_dpc/cts.tcl flow/thrasher_dpc/scan_reorder.tcl \
	$(TOP_DIR)/3_place.odb
TOP_ROUTE_IN = $(TOP_COMMON) flow/thrasher_dpc/route.tcl $(TOP_DIR)/4_cts.odb
TOP_PRUNE_IN = $(TOP_COMMON) $(TOP_ROUTE_CLOCK_SPEF) flow/thrasher_dpc/prune.tcl $(TOP_DIR)/5_route.odb
TOP_ECO_IN = $(TOP_COMMON) $(TOP_ROUTE_CLOCK_SPEF) flow/thrasher_dpc/eco.tcl $(TOP_ECO_HOLD_PINS) $(TOP_ECO_SETUP_PINS) $(TOP_DIR)/5_prune.odb
TOP_FINAL_IN = $(TOP_COMMON) $(TOP_CLOCK_SPEF) flow/thrasher_dpc/final.tcl $(TOP_LAST_ODB)
TOP_GDS_IN = flow/thrasher_dpc/stream_gds.py $(TOP_DIR)/final.def $(TOP_PART_LEF) $(TOP_PART_GDS)

.PHONY: top-views top-floorplan top-power top-stacks top-place top-cts top-route top-prune top-eco top-final top-gds \
	top-picture top-inputs-changed
top-inputs-changed:

# $(call top_stamp,STAGE,INPUTS)
define top_stamp
$(TOP_DIR)/stamps/$(1).sha256: $(2) top-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_IN)))
$(eval $(call top_stamp,power,$(TOP_POWER_IN)))
$(eval $(call top_stamp,place,$(TOP_PLACE_IN)))
$(eval $(call top_stamp,cts,$(TOP_CTS_IN)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_IN)))
$(eval $(call top_stamp,prune,$(TOP_PRUNE_IN)))
$(eval $(call top_stamp,eco,$(TOP_ECO_IN)))
$(eval $(call top_stamp,final,$(TOP_FINAL_IN)))
$(eval $(call top_stamp,gds,$(TOP_GDS_IN)))

# $(call top_run,SCRIPT,LOG)
define top_run
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(PNR) flow/thrasher_dpc/$(1).tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# The partition's abstract and timing views are the hand-off views of its routed layout.
top-views: dpc_part-views

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha256
	$(call top_run,floorplan,1_floorplan)

$(TOP_DIR)/2_power.odb: $(TOP_DIR)/stamps/power.sha256
	$(call top_run,power,2_power)

# Every copy of the partition must see the same via stacks on its M6 pins; they become its power sources.
top-stacks: $(TOP_DIR)/2_power.odb
	$(PYTHON) scripts/check_stacks.py --def $(TOP_DIR)/2_power.def --lef $(TOP_PART_LEF) \
	    --sources $(TOP_DIR)/dpc_part_power_sources.toml

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place.sha256
	$(call top_run,place,3_place)
	@cat $(TOP_DIR)/reports/place_summary.rpt

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts.sha256
	$(call top_run,cts,4_cts)
	@cat $(TOP_DIR)/reports/4_cts_summary.rpt

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route.sha256
	$(call top_run,route,5_route)
	@cat $(TOP_DIR)/reports/5_route_summary.rpt

# $(call top_clock_spef,SPEF,ODB): OpenROAD extracts the ODB's DEF as the sign-off does, and the clock nets are kept.
TOP_CLOCK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(REGISTER_FILE).lef $(TOP_PART_LEF)
define top_clock_spef
$(1): $(2) $(TOP_PART_LEF) flow/common/extract_spef.tcl scripts/hold_compare.py
	@mkdir -p $(TOP_DIR)/logs
	PLATFORM_DIR=$$(PLATFORM_DIR) EXTRACT_DEF=$(2:.odb=.def) EXTRACT_SPEF=$(1:.spef=_all.spef) \
	    EXTRACT_LEFS="$$(TOP_CLOCK_LEFS)" $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/common/extract_spef.tcl \
	    > $(1:.spef=.log) 2>&1 || { tail -20 $(1:.spef=.log); exit 1; }
	$(PYTHON) scripts/hold_compare.py clock-spef --def $(2:.odb=.def) --spef $(1:.spef=_all.spef) --out $(1)
endef
$(eval $(call top_clock_spef,$(TOP_ROUTE_CLOCK_SPEF),$(TOP_DIR)/5_route.odb))

# Delay cells that hold keeps its margin without on the extracted wires come out of the routed database.
$(TOP_DIR)/5_prune.odb: $(TOP_DIR)/stamps/prune.sha256
	$(call top_run,prune,5_prune)
	@cat $(TOP_DIR)/reports/5_prune_summary.rpt

# ECO on the routed database: delay cells at the register inputs that the flat check lists
$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/stamps/eco.sha256
	$(call top_run,eco,5_eco)
	@cat $(TOP_DIR)/reports/5_eco_summary.rpt

# The setup ECO's check on the routed database, run in a folder of its own: a pin that the top lacks, and a sign-off
# slack that the stage cannot win back, must each stop it with its own message.
ECO_SETUP_BAD = $(BUILD)/eco_setup_self_test
.PHONY: eco-setup-self-test
eco-setup-self-test: $(TOP_DIR)/5_prune.odb $(TOP_ROUTE_CLOCK_SPEF)
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@rm -rf $(ECO_SETUP_BAD)
	@for case in absent:"names no single pin and slack" short:"ECO setup pins left under 5 ps"; do \
	    name=$${case%%:*}; message=$${case#*:}; mkdir -p $(ECO_SETUP_BAD)/$$name; \
	    cp $(TOP_DIR)/5_prune.odb $(ECO_SETUP_BAD)/$$name/; \
	    if $(TOP_ENV) FLOW_RESULTS=$(ECO_SETUP_BAD)/$$name FLOW_ECO_SETUP_PINS=tests/cases/eco/setup_$$name.txt \
	        $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(PNR) flow/thrasher_dpc/eco.tcl > $(ECO_SETUP_BAD)/$$name.log 2>&1; then \
	        echo "eco setup self-test: setup_$$name.txt passed"; exit 1; fi; \
	    grep -q "$$message" $(ECO_SETUP_BAD)/$$name.log \
	        || { echo "eco setup self-test: setup_$$name.txt failed otherwise"; tail -5 $(ECO_SETUP_BAD)/$$name.log; exit 1; }; \
	    echo "eco setup self-test: setup_$$name.txt stopped the stage: $$message"; \
	done

$(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/stamps/final.sha256
	$(call top_run,final,6_final)
	@cat $(TOP_DIR)/reports/6_final_summary.rpt

# GDS
# Streamed by KLayout from the final DEF with the platform's layer map: standard cells from the kit's GDS, each
# partition from the partition's own GDS. The register files inside the partition have no layout and stay empty.
TOP_GDS_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
TOP_GDS_EMPTY ?= fakeregfile_.*

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha256
	$(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) klayout -zz -r flow/thrasher_dpc/stream_gds.py \
	    -rd def_file=$(TOP_DIR)/final.def -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_PART_LEF)" \
	    -rd cells="$(TOP_GDS_CELLS)" -rd blocks="$(TOP_PART_GDS)" -rd empty='$(TOP_GDS_EMPTY)' \
	    > $(TOP_DIR)/logs/7_gds.log 2>&1 || { tail -30 $(TOP_DIR)/logs/7_gds.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/7_gds.log

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb top-stacks
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-prune: $(TOP_DIR)/5_prune.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds

# PICTURES
TOP_PICTURE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(TOP_DIR) ADDITIONAL_LEFS=$(TOP_PART_LEF) \
	QT_QPA_PLATFORM=offscreen

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/thrasher_dpc/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_STAGE=3_place $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -no_init -exit flow/thrasher_dpc/picture.tcl \
	    > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
	@test -s $@

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/thrasher_dpc/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_STAGE=final PICTURE_LAYERS=routed $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -no_init -exit flow/thrasher_dpc/picture.tcl \
	    > $(TOP_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }
	@test -s $@

# Congestion of the placement with its clock tree, from a global route of the picture's own.
$(TOP_DIR)/4_cts_congestion.png: $(TOP_DIR)/4_cts.odb flow/thrasher_dpc/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_STAGE=4_cts PICTURE_LAYERS=congestion $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
	    openroad -no_init -exit flow/thrasher_dpc/picture.tcl > $(TOP_DIR)/logs/picture_congestion.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture_congestion.log; exit 1; }
	@test -s $@

top-picture: $(TOP_DIR)/3_place.png $(TOP_DIR)/4_cts_congestion.png $(TOP_DIR)/final.png
