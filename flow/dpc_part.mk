# PARTITION FLOW
# Stages of dpc_part from the netlist to the routed database, its GDS and its hand-off views. PNR is the router's
# command for a Tcl script that ends with the script (tools/tools.mk). A stage runs again when the content of one
# of its inputs changes: each stage's inputs are hashed into a stamp that is rewritten only when the hashes differ.
# DPC_PART_CPUS, a CPU list for taskset, pins the router's runs.
DPC_PART_DIR ?= $(BUILD)/dpc_part
DPC_PART_NETLIST ?= $(BUILD)/synth/dpc_part/dpc_part.v
DPC_PART_SDC ?= sdc/dpc_part.sdc
DPC_PART_MACRO_LIB ?= $(REGISTER_FILE_LIB)
DPC_PART_THREADS ?= $(TOOL_THREADS)
DPC_PART_CPUS ?=

DPC_PART_ENV = FLOW_NETLIST=$(DPC_PART_NETLIST) FLOW_SDC=$(DPC_PART_SDC) FLOW_MACRO_LIB=$(DPC_PART_MACRO_LIB) \
	FLOW_RESULTS=$(DPC_PART_DIR) FLOW_THREADS=$(DPC_PART_THREADS)
DPC_PART_COMMON = flow/common/setup.tcl flow/common/spares.tcl $(ROUTER_STEPS) flow/dpc_part/settings.tcl $(DPC_PART_SDC) $(GRADE_INPUTS) $(DPC_PART_MACRO_LIB)

# A grade other than 900m takes its outline and pins from release 1.4's committed abstract.
DPC_PART_DROP_IN = $(if $(GRADE_SUFFIX),views/dpc_part/dpc_part.lef)
DPC_PART_FLOORPLAN_IN = $(DPC_PART_COMMON) flow/dpc_part/floorplan.tcl flow/dpc_part/power_grid.tcl $(DPC_PART_NETLIST) \
	$(DPC_PART_DROP_IN)
DPC_PART_SCAN_SWAP_IN = $(DPC_PART_COMMON) flow/common/scan.tcl flow/dpc_part/scan_swap.tcl $(DPC_PART_DIR)/1_floorplan.odb
DPC_PART_SCAN_STITCH_IN = $(DPC_PART_COMMON) flow/common/scan.tcl flow/dpc_part/scan_stitch.tcl $(DPC_PART_DIR)/2_scan_swap.odb
DPC_PART_GLOBAL_PLACE_IN = $(DPC_PART_COMMON) flow/dpc_part/global_place.tcl $(DPC_PART_DIR)/3_scan_stitch.odb
DPC_PART_PLACE_IN = $(DPC_PART_COMMON) flow/dpc_part/place.tcl $(DPC_PART_DIR)/4_global_place.odb
DPC_PART_CTS_IN = $(DPC_PART_COMMON) flow/dpc_part/cts.tcl $(DPC_PART_DIR)/5_place.odb
DPC_PART_ROUTE_IN = $(DPC_PART_COMMON) flow/common/abstract.tcl flow/dpc_part/route.tcl $(DPC_PART_DIR)/6_cts.odb
DPC_PART_FINAL_IN = $(DPC_PART_COMMON) flow/dpc_part/final.tcl $(DPC_PART_DIR)/7_route.odb
DPC_PART_GDS_IN = flow/dpc_part/stream_gds.py $(DPC_PART_DIR)/final.def
DPC_PART_VIEWS_IN = $(DPC_PART_COMMON) flow/common/abstract.tcl flow/dpc_part/views.tcl $(DPC_PART_DIR)/7_route.odb

.PHONY: dpc_part-floorplan dpc_part-scan dpc_part-place dpc_part-cts dpc_part-route dpc_part-final dpc_part-gds \
	dpc_part-views dpc_part-picture dpc_part-check dpc_part-inputs-changed
dpc_part-inputs-changed:

# $(call dpc_part_stamp,STAGE,INPUTS)
define dpc_part_stamp
$(DPC_PART_DIR)/stamps/$(1).sha256: $(2) dpc_part-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call dpc_part_stamp,floorplan,$(DPC_PART_FLOORPLAN_IN)))
$(eval $(call dpc_part_stamp,scan_swap,$(DPC_PART_SCAN_SWAP_IN)))
$(eval $(call dpc_part_stamp,scan_stitch,$(DPC_PART_SCAN_STITCH_IN)))
$(eval $(call dpc_part_stamp,global_place,$(DPC_PART_GLOBAL_PLACE_IN)))
$(eval $(call dpc_part_stamp,place,$(DPC_PART_PLACE_IN)))
$(eval $(call dpc_part_stamp,cts,$(DPC_PART_CTS_IN)))
$(eval $(call dpc_part_stamp,route,$(DPC_PART_ROUTE_IN)))
$(eval $(call dpc_part_stamp,final,$(DPC_PART_FINAL_IN)))
$(eval $(call dpc_part_stamp,gds,$(DPC_PART_GDS_IN)))
$(eval $(call dpc_part_stamp,views,$(DPC_PART_VIEWS_IN)))

# $(call dpc_part_run,SCRIPT,LOG[,ENVIRONMENT])
define dpc_part_run
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(DPC_PART_DIR)/logs
	$(DPC_PART_ENV) $(3) $(if $(DPC_PART_CPUS),taskset -c $(DPC_PART_CPUS)) $(PNR) flow/dpc_part/$(1).tcl \
	    > $(DPC_PART_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(DPC_PART_DIR)/logs/$(2).log; exit 1; }
endef

$(DPC_PART_DIR)/1_floorplan.odb: $(DPC_PART_DIR)/stamps/floorplan.sha256
	$(call dpc_part_run,floorplan,1_floorplan)

$(DPC_PART_DIR)/2_scan_swap.odb: $(DPC_PART_DIR)/stamps/scan_swap.sha256
	$(call dpc_part_run,scan_swap,2_scan_swap)

$(DPC_PART_DIR)/3_scan_stitch.odb: $(DPC_PART_DIR)/stamps/scan_stitch.sha256
	$(call dpc_part_run,scan_stitch,3_scan_stitch)

$(DPC_PART_DIR)/4_global_place.odb: $(DPC_PART_DIR)/stamps/global_place.sha256
	$(call dpc_part_run,global_place,4_global_place)

$(DPC_PART_DIR)/5_place.odb: $(DPC_PART_DIR)/stamps/place.sha256
	$(call dpc_part_run,place,5_place)
	@cat $(DPC_PART_DIR)/reports/5_place_summary.rpt

$(DPC_PART_DIR)/6_cts.odb: $(DPC_PART_DIR)/stamps/cts.sha256
	$(call dpc_part_run,cts,6_cts)
	@cat $(DPC_PART_DIR)/reports/6_cts_summary.rpt

$(DPC_PART_DIR)/7_route.odb: $(DPC_PART_DIR)/stamps/route.sha256
	$(call dpc_part_run,route,7_route)
	@cat $(DPC_PART_DIR)/reports/7_route_summary.rpt

$(DPC_PART_DIR)/final.def $(DPC_PART_DIR)/final.v &: $(DPC_PART_DIR)/stamps/final.sha256
	$(call dpc_part_run,final,8_final)
	@cat $(DPC_PART_DIR)/reports/8_final_summary.rpt

# GDS
# Streamed by KLayout from the final DEF with the platform's layer map, cells from the kit's GDS. The register files
# have no layout and stay empty cells.
DPC_PART_GDS_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
DPC_PART_GDS_EMPTY ?= fakeregfile_.*

$(DPC_PART_DIR)/final.gds: $(DPC_PART_DIR)/stamps/gds.sha256
	$(if $(DPC_PART_CPUS),taskset -c $(DPC_PART_CPUS)) klayout -zz -r flow/dpc_part/stream_gds.py \
	    -rd def_file=$(DPC_PART_DIR)/final.def -rd out=$@ -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef)" \
	    -rd cells="$(DPC_PART_GDS_CELLS)" -rd empty='$(DPC_PART_GDS_EMPTY)' \
	    > $(DPC_PART_DIR)/logs/8_gds.log 2>&1 || { tail -30 $(DPC_PART_DIR)/logs/8_gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing view comes from a session with that corner alone, and from constraints without the port
# driver, which would otherwise count into every arc.
DPC_PART_VIEWS = $(DPC_PART_DIR)/views

$(DPC_PART_VIEWS)/dpc_part.lef: $(DPC_PART_DIR)/stamps/views.sha256
	$(call dpc_part_run,views,9_views_lef,FLOW_VIEW=LEF)

$(DPC_PART_VIEWS)/dpc_part_%.lib: $(DPC_PART_DIR)/stamps/views.sha256
	$(call dpc_part_run,views,9_views_$*,FLOW_VIEW=$*)

dpc_part-floorplan: $(DPC_PART_DIR)/1_floorplan.odb
dpc_part-scan: $(DPC_PART_DIR)/3_scan_stitch.odb
dpc_part-place: $(DPC_PART_DIR)/5_place.odb
dpc_part-cts: $(DPC_PART_DIR)/6_cts.odb
dpc_part-route: $(DPC_PART_DIR)/7_route.odb
dpc_part-final: $(DPC_PART_DIR)/final.def
dpc_part-gds: $(DPC_PART_DIR)/final.gds
dpc_part-views: $(addprefix $(DPC_PART_VIEWS)/,dpc_part.lef dpc_part_SS.lib dpc_part_TT.lib dpc_part_FF.lib)

# PICTURE
$(DPC_PART_DIR)/dpc_part_placed.png: $(DPC_PART_DIR)/5_place.odb flow/dpc_part/picture.tcl
	FLOW_RESULTS=$(DPC_PART_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/dpc_part/picture.tcl \
	    > $(DPC_PART_DIR)/logs/picture.log 2>&1 || { tail -20 $(DPC_PART_DIR)/logs/picture.log; exit 1; }
	@test -s $@

$(DPC_PART_DIR)/dpc_part_routed.png: $(DPC_PART_DIR)/final.def flow/dpc_part/picture.tcl
	FLOW_RESULTS=$(DPC_PART_DIR) FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_LAYERS=routed QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/dpc_part/picture.tcl > $(DPC_PART_DIR)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(DPC_PART_DIR)/logs/picture_routed.log; exit 1; }
	@test -s $@

dpc_part-picture: $(DPC_PART_DIR)/dpc_part_placed.png $(DPC_PART_DIR)/dpc_part_routed.png

# FLOORPLAN AND SCAN CHECK
# The check is run against bad copies of the layout first, each of which must fail it.
dpc_part-check: $(DPC_PART_DIR)/5_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --self-test \
	    --floorplan $(DPC_PART_DIR)/1_floorplan.def --placed $(DPC_PART_DIR)/5_place.def \
	    --settings flow/dpc_part/settings.tcl --limits signoff/$(PART_NAME).limits.toml
