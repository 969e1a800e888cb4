# COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4

# The router's command for a Tcl script, which follows as the last word. The flow's setup sources the router's
# steps file, so every recipe gets its name, OpenROAD's picture runs too.
ROUTER_STEPS ?= tools/router_steps.tcl
export FLOW_ROUTER_STEPS = $(ROUTER_STEPS)
PNR ?= env FLOW_ROUTER_STEPS=$(ROUTER_STEPS) $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit

BUILD ?= build
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# $(call slow_libs,FLAVOURS): the kit's slow-corner Liberty files of these threshold flavours
slow_libs = $(foreach vt,$(1), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Synthesis maps to the slow corner. LVT is the main flavour; SYNTH_VT may add SLVT (at most a quarter of the cells) or RVT.
SYNTH_VT ?= LVT
SYNTH_CELL_LIBS = $(call slow_libs,$(SYNTH_VT))

# The register file's run-time Liberty (power set to zero); the project's Makefile builds it.
REGISTER_FILE ?= fakeregfile_128x64
REGISTER_FILE_LIB ?= $(BUILD)/kit/$(REGISTER_FILE).lib

# The partition's slow view, once its layout has written one; until then it is a black box without timing.
PART_SLOW_LIB ?= $(BUILD)/dpc_part/views/dpc_part_SS.lib

# Barred cells: the platform's small drive strengths (routing congestion), scan flops (the layout swaps them in), DFFHQx4 (no
# scan twin) and the asynchronous flop (no scan twin, and the design resets synchronously).
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQNx1*

# SOURCES
PART_RTL ?= rtl/dpc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= rtl/dpc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# SYNTHESIS
# $(call synthesize,TOP,SDC,SOURCES,MACRO_LIBS,BLACKBOXES,RESETS)
define synthesize
	@mkdir -p $(BUILD)/synth/$(1)
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_MACRO_LIBS="$(strip $(4))" SYNTH_BLACKBOXES="$(strip $(5))" SYNTH_RESETS="$(strip $(6))" \
	$(GATESYN) tools/synth.tcl $(1) $(BUILD)/synth/$(1) $(2) $(3) > $(BUILD)/synth/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/$(1)/synth.log; exit 1; }
	$(PYTHON) tools/cell_summary.py $(BUILD)/synth/$(1)/cells.txt $(BUILD)/synth/$(1)/results.txt \
	    > $(BUILD)/synth/$(1)/summary.txt; status=$$?; cat $(BUILD)/synth/$(1)/summary.txt; exit $$status
endef

.PHONY: synth synth-dpc_part synth-thrasher_dpc
synth: synth-dpc_part synth-thrasher_dpc
synth-dpc_part: $(BUILD)/synth/dpc_part/dpc_part.v
synth-thrasher_dpc: $(BUILD)/synth/thrasher_dpc/thrasher_dpc.v

# A netlist is remade when the content of its inputs changes, not their dates: the inputs are hashed into a stamp
# that is rewritten only when the hashes differ. The top's stamp also hashes the partition's slow view once it exists,
# since synthesis reads it in place of the partition's RTL.
.PHONY: synth-inputs-changed
synth-inputs-changed:

# $(call synth_stamp,TOP,INPUTS)
define synth_stamp
$(BUILD)/synth/$(1)/inputs.sha256: $(2) synth-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(2) $$(wildcard $(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call synth_stamp,dpc_part,$(PART_RTL) sdc/dpc_part.sdc $(GRADE_INPUTS) tools/synth.tcl $(REGISTER_FILE_LIB)))
$(eval $(call synth_stamp,thrasher_dpc,$(TOP_RTL) sdc/thrasher_dpc.sdc $(GRADE_INPUTS) tools/synth.tcl $(REGISTER_FILE_LIB),$(PART_SLOW_LIB)))

$(BUILD)/synth/dpc_part/dpc_part.v: $(BUILD)/synth/dpc_part/inputs.sha256
	$(call synthesize,dpc_part,sdc/dpc_part.sdc,$(PART_RTL),$(REGISTER_FILE_LIB),,rst_n)

$(BUILD)/synth/thrasher_dpc/thrasher_dpc.v: $(BUILD)/synth/thrasher_dpc/inputs.sha256
	$(call synthesize,thrasher_dpc,sdc/thrasher_dpc.sdc,$(TOP_RTL),$(REGISTER_FILE_LIB) $(wildcard $(PART_SLOW_LIB)), \
	    dpc_part,core_rst_n apb_rst_n)

# EQUIVALENCE
# The partition's netlist against its RTL. EQ_NETLIST may name the placed, scan-stitched netlist; the job holds scan_en at 0 and
# leaves the scan outputs out of both designs. The checker refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
EQ_NETLIST ?= $(BUILD)/synth/dpc_part/dpc_part.v
EQ_STAGES ?= $(BUILD)/synth/dpc_part/stages
EQ_WALL_S ?= 3600
EQ_CELL_LIBS = $(call slow_libs,LVT SLVT RVT)
EQ_RUN ?= dpc_part
EQ_DIR = $(realpath $(BUILD))/eqcheck/$(EQ_RUN)

.PHONY: equiv-dpc_part
equiv-dpc_part: $(EQ_NETLIST) $(REGISTER_FILE_LIB) tools/eqcheck_job.yaml.in
	@rm -rf $(BUILD)/eqcheck/$(EQ_RUN)
	@mkdir -p $(BUILD)/eqcheck/$(EQ_RUN)/in
	$(GATESYN) ref --top dpc_part $(addprefix --lib ,$(EQ_CELL_LIBS) $(realpath $(REGISTER_FILE_LIB))) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(PART_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py --top dpc_part --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|dpc_part|g' -e 's|@CLOCKS@|core_clk|g' -e 's|@WALL@|$(EQ_WALL_S)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_CELL_LIBS) $(realpath $(REGISTER_FILE_LIB)),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/eqcheck_job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# TRIAL SYNTHESIS OF THE ROLLBACK MERGE
# The merge alone, from this checkout or, with MERGE_COMMIT, from the rtl/ of that commit, for the plan's sizing.
MERGE_COMMIT ?=
MERGE_DIR = $(BUILD)/synth/merge$(if $(MERGE_COMMIT),_$(MERGE_COMMIT))
MERGE_RTL = rtl/dpc_pkg.sv rtl/common/dpc_clock_gate.sv rtl/top/dpc_rb_node.sv rtl/top/dpc_rb_merge.sv

.PHONY: synth-merge
synth-merge: sdc/dpc_rb_merge.sdc tools/synth.tcl
	@rm -rf $(MERGE_DIR) && mkdir -p $(MERGE_DIR)/src
	$(if $(MERGE_COMMIT),git archive $(MERGE_COMMIT) $(MERGE_RTL) | tar -x -C $(MERGE_DIR)/src, \
	    tar -c $(MERGE_RTL) | tar -x -C $(MERGE_DIR)/src)
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" SYNTH_RESETS="rst_n" \
	$(GATESYN) tools/synth.tcl dpc_rb_merge $(MERGE_DIR) sdc/dpc_rb_merge.sdc $(addprefix $(MERGE_DIR)/src/,$(MERGE_RTL)) \
	    > $(MERGE_DIR)/synth.log 2>&1 || { tail -20 $(MERGE_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/cell_summary.py $(MERGE_DIR)/cells.txt $(MERGE_DIR)/results.txt > $(MERGE_DIR)/summary.txt; \
	    status=$$?; cat $(MERGE_DIR)/summary.txt; exit $$status
