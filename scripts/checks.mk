# OWN CHECKS ACROSS THE LEVELS
# Flat timing, virus power, the drop end to end in each copy, the top floorplan and the spare cells: what the
# sign-off command does not measure. Each check has a self-test that feeds it a bad input and needs it to fail.
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_CPUS ?=
CHECKS_TASKSET = $(if $(CHECKS_CPUS),taskset -c $(CHECKS_CPUS))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PART_INSTANCES ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7

.PHONY: eco-hold-list eco-hold-list-self-test own-checks flat-timing flat-timing-self-test power-compare power-activity-self-test \
	power-units-self-test ir-copies top-floorplan-check

# Each grade's partition is held to release 1.4's abstract, and at 900m to its final DEF; the clock tree is
# measured at both levels, and the setup ECO is fed bad lists.
OWN_CHECKS_OF_GRADE = abstract-compare abstract-compare-self-test clock-balance clock-balance-self-test \
	eco-setup-self-test $(if $(GRADE_SUFFIX),,part-unchanged)
own-checks: flat-timing flat-timing-self-test power-activity-self-test power-units-self-test power-compare ir-copies \
	hold-cells hold-cells-self-test hold-timing-self-test \
	ir-scripts-self-test top-floorplan-check spare-check spare-check-self-test $(OWN_CHECKS_OF_GRADE)

# PARTITION UNCHANGED
# The 900 MHz partition is release 1.3's: its final DEF must equal the checksum that release 1.3's release run took.
PART_DEF_SUMS ?= runs/release_1.3_defs.sha256
.PHONY: part-unchanged
part-unchanged: $(DPC_PART_DIR)/final.def $(PART_DEF_SUMS)
	grep ' dpc_part/final.def$$' $(PART_DEF_SUMS) | sed 's| dpc_part/final.def$$| $(DPC_PART_DIR)/final.def|' \
	    | sha256sum --strict -c -

# ECO ENDPOINT IN THE SIGN-OFF
# The changed endpoint's setup and hold on a sign-off run's own layout, extraction and constraints, at SS and FF in
# every mode, one session each. ECO_RUNS names the run folders, each with a tag: after is this build's sign-off.
ECO_ENDPOINT_DIR ?= $(CHECKS_DIR)/eco_endpoint
ECO_ENDPOINT_PINS ?= u_core_regs.ack_rdata[3]$$_SDFFE_PP0P_/D
ECO_RUNS ?= after=$(BUILD)/signoff/$(TOP_NAME)
ECO_ENDPOINT_ENV = ENDPOINT_KIT_LIBS=$(KIT_LIB_DIR) ENDPOINT_PINS='$(ECO_ENDPOINT_PINS)' \
	ENDPOINT_EXTRA_LIBS="$(REGISTER_FILE_LIB) $(DPC_PART_VIEWS)/dpc_part_%CORNER%.lib"

eco-endpoint: scripts/signoff_endpoint.tcl
	@rm -rf $(ECO_ENDPOINT_DIR)
	@mkdir -p $(ECO_ENDPOINT_DIR)
	@for entry in $(ECO_RUNS); do tag=$${entry%%=*}; run=$${entry#*=}; \
	    for mode in func shift bist; do for corner in SS FF; do \
	        name=$(ECO_ENDPOINT_DIR)/$${tag}_$${mode}_$$corner; \
	        ( $(ECO_ENDPOINT_ENV) ENDPOINT_RUN=$$run ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner \
	            ENDPOINT_REPORT=$$name.rpt timeout 1200 openroad -no_splash -no_init -threads 1 -exit \
	            scripts/signoff_endpoint.tcl > $$name.log 2>&1 || echo "$$name failed" >> $(ECO_ENDPOINT_DIR)/failed ) & \
	    done; done; done; wait
	@if [ -f $(ECO_ENDPOINT_DIR)/failed ]; then cat $(ECO_ENDPOINT_DIR)/failed; exit 1; fi
	@for entry in $(ECO_RUNS); do tag=$${entry%%=*}; for mode in func shift bist; do for corner in SS FF; do \
	    sed "s/^/$$tag /" $(ECO_ENDPOINT_DIR)/$${tag}_$${mode}_$$corner.rpt; done; done; done \
	    | tee $(ECO_ENDPOINT_DIR)/endpoint.txt
	@test $$(grep -c " slack " $(ECO_ENDPOINT_DIR)/endpoint.txt) -eq $$((12 * $(words $(ECO_RUNS)))) \
	    || { echo "eco endpoint: a run, mode, corner or side is missing"; exit 1; }

# A run folder without a layout must fail every session, and the table must not be written.
eco-endpoint-self-test: scripts/signoff_endpoint.tcl
	@mkdir -p $(CHECKS_DIR)
	@! $(MAKE) --no-print-directory eco-endpoint ECO_RUNS=absent=$(CHECKS_DIR)/absent_run \
	    ECO_ENDPOINT_DIR=$(CHECKS_DIR)/eco_endpoint_self_test > $(CHECKS_DIR)/eco_endpoint_self_test.log 2>&1 \
	    && grep -q "absent_run/layout/final.odb is missing" $(CHECKS_DIR)/eco_endpoint_self_test/absent_func_SS.log \
	    && test ! -f $(CHECKS_DIR)/eco_endpoint_self_test/endpoint.txt \
	    && echo "eco endpoint self-test: a run folder without a layout failed in every session" \
	    || { echo "eco endpoint self-test: a missing run passed"; cat $(CHECKS_DIR)/eco_endpoint_self_test.log; exit 1; }

# FLAT TIMING
# Both levels' final netlists linked into one design, each copy of the partition with its own SPEF, in one session per
# mode and corner: setup and hold at SS, hold at FF.
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF bist_SS bist_FF
FLAT_PART_REPORT ?= $(BUILD)/signoff/$(PART_NAME)/report.json
FLAT_TOP_SUMMARY ?= $(BUILD)/thrasher_dpc/reports/6_final_summary.rpt
# FLAT_TOP_SPEF and FLAT_PART_SPEF may name the sign-off's SPEFs of one corner in place of the flow's.
FLAT_TOP_SPEF ?= $(BUILD)/thrasher_dpc/final.spef
FLAT_PART_SPEF ?= $(BUILD)/dpc_part/final.spef
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=$(BUILD)/thrasher_dpc/final.v \
	FLAT_PART_NETLIST=$(BUILD)/dpc_part/final.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_MACRO_LIB=$(REGISTER_FILE_LIB) FLAT_SDC=$(TOP_SDC) \
	FLAT_PART_INSTANCES="$(PART_INSTANCES)" FLAT_TRACE_PINS='$(FLAT_TRACE_PINS)'
# The partition's own worst setup endpoint (a port path), worst register-to-register setup endpoint and worst hold
# endpoint in its sign-off of run 11
FLAT_TRACE_PINS ?= u_fill.seq_q[9]$$_DFFE_PP_/D u_sram_lo.g_128x64.u_mem/raddr_in[4] u_fill.data_q[40]$$_DFFE_PP_/D

# $(call flat_session,MODE_CORNER,OUT,EXTRA_ENVIRONMENT)
flat_session = { session=$(1); $(FLAT_ENV) SIGNOFF_MODE=$${session%_*} FLAT_CORNER=$${session\#*_} FLAT_OUT=$(2) $(3) \
	$(CHECKS_TASKSET) $(PNR) scripts/flat_timing.tcl > $(2)/$${session}.log 2>&1; }

flat-timing: $(REGISTER_FILE_LIB)
	@mkdir -p $(FLAT_DIR)
	@for session in $(FLAT_SESSIONS); do \
	    $(call flat_session,$$session,$(FLAT_DIR)) || { tail -5 $(FLAT_DIR)/$$session.log; exit 1; }; \
	    grep -q "^FLAT TIMING DONE $$session" $(FLAT_DIR)/$$session.log || { echo "$$session did not finish"; exit 1; }; \
	done
	$(PYTHON) scripts/flat_timing_table.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) \
	    --part-report $(FLAT_PART_REPORT) --top-summary $(FLAT_TOP_SUMMARY) > $(FLAT_DIR)/table.txt; \
	    status=$$?; cat $(FLAT_DIR)/table.txt; exit $$status

# The top's ECO list: register inputs under 5 ps of hold at FF in any mode of a flat run. It must come from a layout
# without the ECO (FLAT_DIR of such a run), since the ECO's delay cells take the pins off the list. The flat run reads
# the flow's extraction, and the sign-off's own extraction can give a clock branch more delay (16 ps more skew on
# one scan path in run 52), so ECO_SIGNOFF_REPORTS may add the register inputs under 5 ps in the top sign-off's FF hold
# reports of every mode.
ECO_HOLD_PINS ?= $(TOP_ECO_HOLD_PINS)
ECO_FLAT_DIR ?= $(FLAT_DIR)
ECO_SIGNOFF_REPORTS ?=

eco-hold-list:
	@ls $(ECO_FLAT_DIR)/func_FF.hold_low.txt $(ECO_FLAT_DIR)/shift_FF.hold_low.txt $(ECO_FLAT_DIR)/bist_FF.hold_low.txt
	$(if $(ECO_SIGNOFF_REPORTS),$(PYTHON) scripts/hold_report_pins.py $(ECO_SIGNOFF_REPORTS) > $(ECO_FLAT_DIR)/signoff_FF.hold_low.txt)
	{ echo "# Written by make eco-hold-list from $(ECO_FLAT_DIR)$(if $(ECO_SIGNOFF_REPORTS), and $(ECO_SIGNOFF_REPORTS)):" \
	    "register inputs under 5 ps of hold at FF"; \
	  sort -k2 -g $(ECO_FLAT_DIR)/*_FF.hold_low.txt | awk '!seen[$$1]++'; } > $(ECO_HOLD_PINS)
	cat $(ECO_HOLD_PINS)

# A report with a path that names no register input must stop the list.
eco-hold-list-self-test:
	@mkdir -p $(CHECKS_DIR)/eco_self_test
	$(PYTHON) scripts/hold_report_pins.py tests/cases/eco/good_hold.rpt > $(CHECKS_DIR)/eco_self_test/good.txt
	grep -qx 'u_b.q_reg\$$_DFF_P_/D -1.2' $(CHECKS_DIR)/eco_self_test/good.txt
	! $(PYTHON) scripts/hold_report_pins.py tests/cases/eco/bad_hold.rpt > $(CHECKS_DIR)/eco_self_test/bad.log 2>&1
	grep -q "no register input pin" $(CHECKS_DIR)/eco_self_test/bad.log

# Bad inputs: a missing SPEF, a partition netlist whose module has another name, a partition SPEF without the
# parasitics of one loaded net, and a traced pin that the partition lacks. Each session must stop with its own message.
FLAT_BAD = $(FLAT_DIR)/bad

flat-timing-self-test: $(REGISTER_FILE_LIB)
	@mkdir -p $(FLAT_BAD)
	@! $(call flat_session,func_SS,$(FLAT_BAD),FLAT_PART_SPEF=$(FLAT_BAD)/absent.spef)
	grep -q "FLAT_PART_SPEF: .* is missing" $(FLAT_BAD)/func_SS.log
	sed 's/^module dpc_part /module dpc_part_renamed /' $(BUILD)/dpc_part/final.v > $(FLAT_BAD)/renamed.v
	@! $(call flat_session,func_SS,$(FLAT_BAD),FLAT_PART_NETLIST=$(FLAT_BAD)/renamed.v)
	grep -q "is not linked to a dpc_part netlist" $(FLAT_BAD)/func_SS.log
	$(PYTHON) scripts/spef_drop_net.py $(BUILD)/dpc_part/final.spef $(FLAT_BAD)/dropped.spef
	@! $(call flat_session,func_SS,$(FLAT_BAD),FLAT_PART_SPEF=$(FLAT_BAD)/dropped.spef)
	grep -q "loaded drivers without parasitics" $(FLAT_BAD)/func_SS.log
	@! $(call flat_session,func_SS,$(FLAT_BAD),FLAT_TRACE_PINS=u_absent/D)
	grep -q "traced pin u_part0/u_absent/D is not in the design" $(FLAT_BAD)/func_SS.log
	@echo "flat timing self-test: all four bad inputs failed"

# VIRUS AGAINST SUSTAINED POWER
# The bench's two runs in the simulator on the RTL, under a harness of its own: each run once whole for its verdict and
# window (the FIGURE lines <run>_window_from_ns and _to_ns), then again recording SAIF over the window alone.
# Register names survive synthesis, so each register and register file output of the flat netlist takes its RTL
# signal's activity, and the typical-corner report_power propagates it through the logic. The register files' timing
# view has no power: each counts at the specification's figure for the grade (1.5 mW at 900 MHz, 1.67 at 1 GHz).
# POWER_ARGS_virus (or _sustained) adds plusargs, for a mix of the virus other than the bench's (the plan, Power virus).
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_RUNS = virus sustained
POWER_MACRO_MW ?= $(GRADE_SRAM_MW)
POWER_MIN_MATCHED ?= 0.95
VERILATOR ?= verilator
BENCH_FILES = $(TOP_RTL) $(sort $(wildcard rtl/models/*.sv)) tb/dpc_model.sv tb/dpc_tb.sv
POWER_BENCH ?= $(POWER_DIR)/obj/trace_bench

$(POWER_BENCH): $(BENCH_FILES) scripts/power_trace.sv
	@mkdir -p $(POWER_DIR)
	$(CHECKS_TASKSET) $(VERILATOR) --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j 4 --Mdir $(dir $(POWER_BENCH)) --top-module power_trace -o trace_bench \
	    $(BENCH_FILES) scripts/power_trace.sv > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

window_figure = $$(sed -n 's/^FIGURE $(1)_window_$(2)_ns //p' $(POWER_DIR)/$(1).sim.log)

$(POWER_DIR)/%.activity: $(POWER_BENCH) scripts/power_compare.py
	@mkdir -p $(POWER_DIR)
	$(CHECKS_TASKSET) $(POWER_BENCH) +test=$* +period_ns=$(GRADE_PERIOD_NS) $(POWER_ARGS_$*) > $(POWER_DIR)/$*.sim.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$*.sim.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/$*.sim.log
	$(CHECKS_TASKSET) $(POWER_BENCH) +test=$* +period_ns=$(GRADE_PERIOD_NS) $(POWER_ARGS_$*) +activity=$(POWER_DIR)/$*.saif \
	    > $(POWER_DIR)/$*.window.log 2>&1 || { tail -20 $(POWER_DIR)/$*.window.log; exit 1; }
	grep -q "^activity recorded to" $(POWER_DIR)/$*.window.log
	$(PYTHON) scripts/power_compare.py activity --saif $(POWER_DIR)/$*.saif --out $@ --period-ps $(GRADE_PERIOD_PS) \
	    --from-ns "$(call window_figure,$*,from)" --to-ns "$(call window_figure,$*,to)"

# The window's check fails on a recording that ends before the window's close and on a signal high for longer
# than the window (the opening placed too late), and passes on the good window.
POWER_CASE = tests/cases/power/window.saif
power-activity-self-test: scripts/power_compare.py $(POWER_CASE)
	@mkdir -p $(POWER_DIR)/self_test
	$(PYTHON) scripts/power_compare.py activity --saif $(POWER_CASE) --from-ns 1111.0 --to-ns 1122.11 \
	    --out $(POWER_DIR)/self_test/good.activity
	! $(PYTHON) scripts/power_compare.py activity --saif $(POWER_CASE) --from-ns 1111.0 --to-ns 1200.0 \
	    --out $(POWER_DIR)/self_test/late_close.activity > $(POWER_DIR)/self_test/late_close.log 2>&1
	grep -q "not at the window's close" $(POWER_DIR)/self_test/late_close.log
	! $(PYTHON) scripts/power_compare.py activity --saif $(POWER_CASE) --from-ns 1115.0 --to-ns 1122.11 \
	    --out $(POWER_DIR)/self_test/late_open.activity > $(POWER_DIR)/self_test/late_open.log 2>&1
	grep -q "longer than the window" $(POWER_DIR)/self_test/late_open.log
	@echo "power activity self-test: the good window passed, both bad ones failed"

POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) POWER_OUT=$(POWER_DIR) POWER_RUNS="$(POWER_RUNS)" \
	POWER_PART_INSTANCES="$(PART_INSTANCES)" POWER_MACRO_MW=$(POWER_MACRO_MW) POWER_MIN_MATCHED=$(POWER_MIN_MATCHED) \
	POWER_TOP_NETLIST=$(BUILD)/thrasher_dpc/final.v POWER_PART_NETLIST=$(BUILD)/dpc_part/final.v \
	POWER_TOP_SPEF=$(BUILD)/thrasher_dpc/final.spef POWER_PART_SPEF=$(BUILD)/dpc_part/final.spef \
	POWER_MACRO_LIB=$(REGISTER_FILE_LIB) POWER_SDC=$(TOP_SDC) \
	POWER_ACTIVITY_VIRUS=$(POWER_DIR)/virus.activity POWER_ACTIVITY_SUSTAINED=$(POWER_DIR)/sustained.activity

power-compare: $(addprefix $(POWER_DIR)/,$(addsuffix .activity,$(POWER_RUNS))) $(REGISTER_FILE_LIB)
	$(POWER_ENV) $(CHECKS_TASKSET) $(PNR) scripts/power_compare.tcl > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -10 $(POWER_DIR)/power.log; exit 1; }
	grep -q "^POWER DONE" $(POWER_DIR)/power.log
	{ $(PYTHON) scripts/power_compare.py compare --virus $(POWER_DIR)/virus.summary \
	    --sustained $(POWER_DIR)/sustained.summary --macro-mw $(POWER_MACRO_MW) \
	  && $(call power_units,$(POWER_DIR),$(POWER_TOP_DEF),$(POWER_LEFS)); } > $(POWER_DIR)/table.txt; \
	    status=$$?; cat $(POWER_DIR)/table.txt; exit $$status

# The top's own power by unit, on the routed DEF's cell names. Cells without a dotted name are placed as
# scripts/ir_load.py places them, except the clock tree's buffers, which get a line of their own.
POWER_TOP_DEF ?= $(BUILD)/thrasher_dpc/final.def
POWER_LEFS ?= $(TOP_FLOORPLAN_LEFS)

# $(call power_units,DIR,DEF,LEFS[,VIRUS_SUMMARY,VIRUS_CELLS])
power_units = $(PYTHON) scripts/power_compare.py units --def $(2) --lef $(3) \
	--virus $(1)/$(or $(4),virus.summary) --virus-cells $(1)/$(or $(5),virus.top_cells) \
	--sustained $(1)/sustained.summary --sustained-cells $(1)/sustained.top_cells

# Bad inputs: a summary whose top is above its cells, a cell line cut short, a cell that the DEF lacks and a
# missing cell file.
POWER_UNIT_CASES = tests/cases/power/units
POWER_UNIT_BAD = $(POWER_DIR)/self_test/units
power_units_case = $(call power_units,$(POWER_UNIT_CASES),$(POWER_UNIT_CASES)/top.def,$(POWER_UNIT_CASES)/top.lef,$(1),$(2))

power-units-self-test: scripts/power_compare.py
	@mkdir -p $(POWER_UNIT_BAD)
	$(call power_units_case) > $(POWER_UNIT_BAD)/good.txt
	grep -q "^| u_a | 3 | 0.150 | 0.075 | 2.000 |$$" $(POWER_UNIT_BAD)/good.txt
	grep -q "^| (clock tree) | 1 | 0.200 | 0.100 | 2.000 |$$" $(POWER_UNIT_BAD)/good.txt
	! $(call power_units_case,short.summary) > $(POWER_UNIT_BAD)/short.log 2>&1
	grep -q "the units add up to 0.4000 mW, not to the top's own 0.5000 mW" $(POWER_UNIT_BAD)/short.log
	! $(call power_units_case,,garbled.top_cells) > $(POWER_UNIT_BAD)/garbled.log 2>&1
	grep -q "garbled.top_cells:4: unparsed cell line" $(POWER_UNIT_BAD)/garbled.log
	! $(call power_units_case,,stranger.top_cells) > $(POWER_UNIT_BAD)/stranger.log 2>&1
	grep -q "1 cells are not in .*top.def, e.g. u_c.q_reg" $(POWER_UNIT_BAD)/stranger.log
	! $(call power_units_case,,absent.top_cells) > $(POWER_UNIT_BAD)/absent.log 2>&1
	grep -q "absent.top_cells is missing" $(POWER_UNIT_BAD)/absent.log
	@echo "power units self-test: the good split passed, all four bad inputs failed"

# TOP FLOORPLAN
# The placed and the routed top, and the partition's SLVT share; a bad copy of the placed top must fail first.
TOP_FLOORPLAN_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef) $(TOP_PART_LEF)

TOP_FLOORPLAN_DEFS ?= $(TOP_DIR)/3_place.def $(TOP_DIR)/final.def
PART_FLOORPLAN_DEF ?= $(DPC_PART_DIR)/final.def

top-floorplan-check: scripts/check_top_floorplan.py
	$(PYTHON) scripts/check_top_floorplan.py --self-test --top-def $(TOP_FLOORPLAN_DEFS) \
	    --part-def $(PART_FLOORPLAN_DEF) --lef $(TOP_FLOORPLAN_LEFS) --bumps $(TOP_DIR)/reports/bumps.txt
