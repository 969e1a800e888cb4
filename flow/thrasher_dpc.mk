# TOP FLOW
# Stages of thrasher_dpc through placement. PNR is the router's command for a Tcl script that ends with the script
# (tools/tools.mk). The partition's abstract and slow view are written from its latest layout unless given.
TOP_DIR ?= $(BUILD)/thrasher_dpc
TOP_NETLIST ?= $(BUILD)/synth/thrasher_dpc/thrasher_dpc.v
TOP_SDC ?= sdc/thrasher_dpc.sdc
TOP_PART_ODB ?= $(BUILD)/dpc_part/5_place.odb
TOP_PART_LEF ?= $(TOP_DIR)/views/dpc_part.lef
TOP_PART_LIB ?= $(TOP_DIR)/views/dpc_part_SS.lib
TOP_THREADS ?= $(TOOL_THREADS)
TOP_CPUS ?=

TOP_ENV = FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) FLOW_MACRO_LIB=$(REGISTER_FILE_LIB) FLOW_RESULTS=$(TOP_DIR) \
	FLOW_THREADS=$(TOP_THREADS) FLOW_PART_ODB=$(TOP_PART_ODB) FLOW_PART_LEF=$(TOP_PART_LEF) FLOW_PART_LIB=$(TOP_PART_LIB)
TOP_COMMON = flow/common/setup.tcl flow/thrasher_dpc/settings.tcl

# $(call top_run,SCRIPT,LOG)
define top_run
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(PNR) flow/thrasher_dpc/$(1).tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: top-views top-floorplan top-power top-stacks top-place top-picture
top-views: $(TOP_PART_LEF) $(TOP_PART_LIB)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb top-stacks
top-place: $(TOP_DIR)/3_place.odb
top-picture: $(TOP_DIR)/3_place.png

$(TOP_DIR)/views/dpc_part.lef $(TOP_DIR)/views/dpc_part_SS.lib &: $(TOP_PART_ODB) $(TOP_COMMON) sdc/dpc_part.sdc \
		flow/thrasher_dpc/part_views.tcl
	$(call top_run,part_views,0_part_views)

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_COMMON) flow/common/scan.tcl \
		flow/thrasher_dpc/floorplan.tcl
	$(call top_run,floorplan,1_floorplan)

$(TOP_DIR)/2_power.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_COMMON) flow/thrasher_dpc/power.tcl
	$(call top_run,power,2_power)

# Every copy of the partition must see the same via stacks on its M6 pins; they become its power sources.
top-stacks: $(TOP_DIR)/2_power.odb
	$(PYTHON) scripts/check_stacks.py --def $(TOP_DIR)/2_power.def --lef $(TOP_PART_LEF) \
	    --sources $(TOP_DIR)/dpc_part_power_sources.toml

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_power.odb $(TOP_COMMON) flow/common/scan.tcl flow/thrasher_dpc/place.tcl \
		flow/thrasher_dpc/scan_stitch.tcl
	$(call top_run,place,3_place)
	@cat $(TOP_DIR)/reports/place_summary.rpt

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/thrasher_dpc/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(TOP_DIR) ADDITIONAL_LEFS=$(TOP_PART_LEF) PICTURE_STAGE=3_place \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/thrasher_dpc/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
