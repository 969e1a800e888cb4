# PARTITION FLOW
# Stages of dpc_part through placement. PNR is the router's command for a Tcl script that ends with
# the script (tools/tools.mk). A stage runs again when the content of one of its inputs changes: each
# stage's inputs are hashed into a stamp that is rewritten only when the hashes differ.
DPC_PART_DIR ?= $(BUILD)/dpc_part
DPC_PART_NETLIST ?= $(BUILD)/synth/dpc_part/dpc_part.v
DPC_PART_SDC ?= sdc/dpc_part.sdc
DPC_PART_MACRO_LIB ?= $(REGISTER_FILE_LIB)
DPC_PART_THREADS ?= $(TOOL_THREADS)

DPC_PART_ENV = FLOW_NETLIST=$(DPC_PART_NETLIST) FLOW_SDC=$(DPC_PART_SDC) FLOW_MACRO_LIB=$(DPC_PART_MACRO_LIB) \
	FLOW_RESULTS=$(DPC_PART_DIR) FLOW_THREADS=$(DPC_PART_THREADS)
DPC_PART_COMMON = flow/common/setup.tcl flow/dpc_part/settings.tcl $(DPC_PART_SDC) $(DPC_PART_MACRO_LIB)

DPC_PART_FLOORPLAN_IN = $(DPC_PART_COMMON) flow/dpc_part/floorplan.tcl flow/dpc_part/power_grid.tcl $(DPC_PART_NETLIST)
DPC_PART_SCAN_SWAP_IN = $(DPC_PART_COMMON) flow/common/scan.tcl flow/dpc_part/scan_swap.tcl $(DPC_PART_DIR)/1_floorplan.odb
DPC_PART_SCAN_STITCH_IN = $(DPC_PART_COMMON) flow/common/scan.tcl flow/dpc_part/scan_stitch.tcl $(DPC_PART_DIR)/2_scan_swap.odb
DPC_PART_GLOBAL_PLACE_IN = $(DPC_PART_COMMON) flow/dpc_part/global_place.tcl $(DPC_PART_DIR)/3_scan_stitch.odb
DPC_PART_PLACE_IN = $(DPC_PART_COMMON) flow/dpc_part/place.tcl $(DPC_PART_DIR)/4_global_place.odb

.PHONY: dpc_part-floorplan dpc_part-scan dpc_part-place dpc_part-picture dpc_part-check dpc_part-inputs-changed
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

# $(call dpc_part_run,SCRIPT,LOG)
define dpc_part_run
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(DPC_PART_DIR)/logs
	$(DPC_PART_ENV) $(PNR) flow/dpc_part/$(1).tcl > $(DPC_PART_DIR)/logs/$(2).log 2>&1 \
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

dpc_part-floorplan: $(DPC_PART_DIR)/1_floorplan.odb
dpc_part-scan: $(DPC_PART_DIR)/3_scan_stitch.odb
dpc_part-place: $(DPC_PART_DIR)/5_place.odb

# PICTURE
$(DPC_PART_DIR)/dpc_part_placed.png: $(DPC_PART_DIR)/5_place.odb flow/dpc_part/picture.tcl
	FLOW_RESULTS=$(DPC_PART_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/dpc_part/picture.tcl \
	    > $(DPC_PART_DIR)/logs/picture.log 2>&1 || { tail -20 $(DPC_PART_DIR)/logs/picture.log; exit 1; }
	@test -s $@

dpc_part-picture: $(DPC_PART_DIR)/dpc_part_placed.png

# FLOORPLAN AND SCAN CHECK
# The check is run against bad copies of the layout first, each of which must fail it.
dpc_part-check: $(DPC_PART_DIR)/5_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --self-test \
	    --floorplan $(DPC_PART_DIR)/1_floorplan.def --placed $(DPC_PART_DIR)/5_place.def \
	    --settings flow/dpc_part/settings.tcl --limits signoff/dpc_part.limits.toml
