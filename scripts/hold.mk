# HOLD CELLS BY CLASS
# The top's delay cells, each classed by the start and end of the chain that it sits on, and for the largest classes
# the hold path through one cell of the class at each corner, which shows the clock skew behind it. HOLD_BEFORE may
# name the classes.tsv of an earlier layout, for a count before and after.
HOLD_DIR ?= $(CHECKS_DIR)/hold_cells
HOLD_NETLIST ?= $(TOP_DIR)/final.v
HOLD_LEFS ?= $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef) $(TOP_PART_LEF)
HOLD_CORNERS ?= FF SS
HOLD_TIMED ?= 12
HOLD_BEFORE ?=
HOLD_PART_CLOCK ?= $(TOP_DIR)/reports/6_final_partition_clock.rpt

# The sign-off's parasitics of each corner where they exist, else the flow's own extraction
HOLD_SPEF_FF ?= $(firstword $(wildcard $(BUILD)/signoff/$(TOP_NAME)/parasitics/FF.spef) $(TOP_DIR)/final.spef)
HOLD_SPEF_SS ?= $(firstword $(wildcard $(BUILD)/signoff/$(TOP_NAME)/parasitics/SS.spef) $(TOP_DIR)/final.spef)
HOLD_PART_LIB_FF ?= $(TOP_PART_FAST_LIB)
HOLD_PART_LIB_SS ?= $(TOP_PART_LIB)

HOLD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_TOP_NETLIST=$(HOLD_NETLIST) HOLD_SDC=$(TOP_SDC)

# $(call hold_timing,CORNER,OUT,EXTRA_ENVIRONMENT)
hold_timing = $(HOLD_ENV) HOLD_CORNER=$(1) HOLD_OUT=$(2) HOLD_TOP_SPEF=$(HOLD_SPEF_$(1)) \
	HOLD_PART_LIB=$(HOLD_PART_LIB_$(1)) HOLD_REPRESENTATIVES=$(2)/representatives.txt $(3) \
	$(CHECKS_TASKSET) $(PNR) scripts/hold_cells.tcl > $(2)/timing_$(1).log 2>&1

.PHONY: hold-cells hold-cells-self-test hold-timing-self-test

hold-cells:
	@mkdir -p $(HOLD_DIR)
	$(PYTHON) scripts/hold_cells.py classify --netlist $(HOLD_NETLIST) --lef $(HOLD_LEFS) --timed $(HOLD_TIMED) \
	    --out $(HOLD_DIR)
	@$(foreach corner,$(HOLD_CORNERS), \
	    { $(call hold_timing,$(corner),$(HOLD_DIR)) || { tail -5 $(HOLD_DIR)/timing_$(corner).log; exit 1; }; } && \
	    { grep -q "^HOLD TIMING DONE" $(HOLD_DIR)/timing_$(corner).log \
	        || { echo "hold timing at $(corner) did not finish"; exit 1; }; } &&) true
	$(PYTHON) scripts/hold_cells.py report --dir $(HOLD_DIR) --corners $(HOLD_CORNERS) --timed $(HOLD_TIMED) \
	    --part-clock $(HOLD_PART_CLOCK) $(if $(HOLD_BEFORE),--before $(HOLD_BEFORE)) > $(HOLD_DIR)/table.txt; \
	    status=$$?; cat $(HOLD_DIR)/table.txt; exit $$status

# The good netlist holds a spare group of two cells, which must be counted apart. Bad inputs from tests/cases/hold:
# a netlist line cut short, a delay cell whose output has no load, a missing
# netlist, and timing summaries with a line cut short and without a timed class. The good netlist and summary must
# pass and give their classes.
HOLD_CASES = tests/cases/hold
HOLD_BAD = $(HOLD_DIR)/self_test
# $(call hold_fails,LOG,MESSAGE,COMMAND): the command must fail and say MESSAGE
hold_fails = { ! { $(3); } > $(HOLD_BAD)/$(1) 2>&1 && grep -q "$(2)" $(HOLD_BAD)/$(1) \
	&& echo "  failed as it should: $$(tail -1 $(HOLD_BAD)/$(1))"; } \
	|| { echo "hold self-test $(1): no failure saying '$(2)'"; cat $(HOLD_BAD)/$(1); exit 1; }
hold_classify = $(PYTHON) scripts/hold_cells.py classify --netlist $(HOLD_CASES)/$(1).v --lef $(HOLD_CASES)/cells.lef \
	--timed 2 --out $(HOLD_BAD)/$(1)
hold_report = $(PYTHON) scripts/hold_cells.py report --dir $(HOLD_BAD)/good --timed 2 \
	--part-clock $(HOLD_CASES)/partition_clock.rpt

hold-cells-self-test: scripts/hold_cells.py
	@rm -rf $(HOLD_BAD)
	@mkdir -p $(HOLD_BAD)
	$(call hold_classify,good) > $(HOLD_BAD)/good.log
	grep -qx "spares 2" $(HOLD_BAD)/good/counts.txt
	cp $(HOLD_CASES)/timing_good.summary $(HOLD_BAD)/good/timing_FF.summary
	$(hold_report) > $(HOLD_BAD)/report_good.log
	grep -q "^| 1 | partition rb_data | u_rb_merge gated register | 2 | 1 |" $(HOLD_BAD)/report_good.log
	grep -q "^| 5 | u_rb_merge gated register | u_rb_merge register scan input | 1 | 1 |" $(HOLD_BAD)/report_good.log
	grep -q "^| 1 | hold1 | 276.9 | 318.1 | 41.2 | 49.4 | 1.1 | 2 / 28.4 |" $(HOLD_BAD)/report_good.log
	@$(call hold_fails,garbled.log,garbled.v:76: unparsed statement,$(call hold_classify,garbled))
	@$(call hold_fails,floating.log,hold8: net net11 has no load,$(call hold_classify,floating))
	@$(call hold_fails,absent.log,absent.v is missing,$(call hold_classify,absent))
	cp $(HOLD_CASES)/timing_garbled.summary $(HOLD_BAD)/good/timing_FF.summary
	@$(call hold_fails,report_garbled.log,timing_FF.summary:5: unparsed line,$(hold_report))
	cp $(HOLD_CASES)/timing_short.summary $(HOLD_BAD)/good/timing_FF.summary
	@$(call hold_fails,report_short.log,has no path for class 2,$(hold_report))
	@echo "hold cells self-test: the good case passed, all five bad ones failed"

# The timing script on the routed top, with a representative that the design lacks and with a missing SPEF.
hold-timing-self-test:
	@mkdir -p $(HOLD_BAD)/timing
	cp $(HOLD_CASES)/absent_cell.txt $(HOLD_BAD)/timing/representatives.txt
	@$(call hold_fails,timing_absent_cell.log,delay cell hold_absent of class 1 is not in the design, \
	    $(call hold_timing,FF,$(HOLD_BAD)/timing) || { cat $(HOLD_BAD)/timing/timing_FF.log; false; })
	@$(call hold_fails,timing_no_spef.log,HOLD_TOP_SPEF: .* is missing, \
	    $(call hold_timing,FF,$(HOLD_BAD)/timing,HOLD_TOP_SPEF=$(HOLD_BAD)/absent.spef) \
	    || { cat $(HOLD_BAD)/timing/timing_FF.log; false; })
	@echo "hold timing self-test: both bad inputs failed"

# HOLD AGAINST THE SIGN-OFF
# Every FF hold endpoint of both levels, timed by OpenROAD with the sign-off's settings on the same DEF, Liberty and
# constraints, once with the sign-off's SPEF and once with the flow's, and by the router with the flow's own settings
# (its extraction, the sign-off's SPEF, and its extraction with the sign-off's clock nets read over it). The table
# shows the difference from the sign-off per endpoint. HOLD_COMPARE_FLOW is a build folder of the flow and
# HOLD_COMPARE_SIGNOFF the sign-off's output folder of the same layouts.
HOLD_COMPARE_FLOW ?= $(BUILD)
HOLD_COMPARE_SIGNOFF ?= $(BUILD)/signoff
HOLD_COMPARE_DIR ?= $(CHECKS_DIR)/hold_compare
HOLD_COMPARE_LEVELS ?= thrasher_dpc dpc_part
HOLD_COMPARE_MODES ?= func shift bist
HOLD_COMPARE_NEAR ?= 30
HOLD_COMPARE_TOP_ODB ?= $(HOLD_COMPARE_FLOW)/thrasher_dpc/5_eco.odb
HOLD_COMPARE_PART_ODB ?= $(HOLD_COMPARE_FLOW)/dpc_part/7_route.odb
HOLD_COMPARE_STA ?= openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit
HOLD_COMPARE_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(REGISTER_FILE).lef
HOLD_COMPARE_MACRO_LIB = $(HOLD_COMPARE_FLOW)/kit/$(REGISTER_FILE).lib
# With the kit's own sequential Liberty, OpenROAD's timer finds 4,753 of the top's 9,717 FF hold endpoints in shift.
# The sign-off times with copies whose clock-gate arcs lack their when condition, so these runs take its copies.
HOLD_COMPARE_SEQ_LIBS = $(or $(wildcard $(HOLD_COMPARE_SIGNOFF)/$(1)/liberty$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*_FF_nldm_220123.lib), \
	$(foreach vt,LVT RVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib))
HOLD_COMPARE_FF_LIBS = $(foreach vt,LVT RVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) $(call HOLD_COMPARE_SEQ_LIBS,$(1)) $(HOLD_COMPARE_MACRO_LIB)
HOLD_COMPARE_VIEWS = $(HOLD_COMPARE_FLOW)/dpc_part/views

HOLD_COMPARE_ENV_thrasher_dpc = HOLD_COMPARE_LEFS="$(HOLD_COMPARE_KIT_LEFS) $(HOLD_COMPARE_VIEWS)/dpc_part.lef" \
	HOLD_COMPARE_LIBS="$(call HOLD_COMPARE_FF_LIBS,thrasher_dpc) $(HOLD_COMPARE_VIEWS)/dpc_part_FF.lib" \
	HOLD_COMPARE_SDC=$(TOP_SDC) HOLD_COMPARE_ODB=$(HOLD_COMPARE_TOP_ODB) FLOW_SDC=$(TOP_SDC) \
	FLOW_PART_LEF=$(HOLD_COMPARE_VIEWS)/dpc_part.lef FLOW_PART_LIB=$(HOLD_COMPARE_VIEWS)/dpc_part_SS.lib \
	FLOW_PART_FAST_LIB=$(HOLD_COMPARE_VIEWS)/dpc_part_FF.lib
HOLD_COMPARE_ENV_dpc_part = HOLD_COMPARE_LEFS="$(HOLD_COMPARE_KIT_LEFS)" HOLD_COMPARE_LIBS="$(call HOLD_COMPARE_FF_LIBS,dpc_part)" \
	HOLD_COMPARE_SDC=$(DPC_PART_SDC) HOLD_COMPARE_ODB=$(HOLD_COMPARE_PART_ODB) FLOW_SDC=$(DPC_PART_SDC)
hold_compare_env = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_COMPARE_LEVEL=$(1) HOLD_COMPARE_DEF=$(HOLD_COMPARE_FLOW)/$(1)/final.def \
	FLOW_RESULTS=$(HOLD_COMPARE_FLOW)/$(1) FLOW_MACRO_LIB=$(HOLD_COMPARE_MACRO_LIB) HOLD_COMPARE_THREADS=$(TOOL_THREADS) \
	$(HOLD_COMPARE_ENV_$(1))

# $(call hold_compare_session,LEVEL,NAME,SETTINGS,TOOL,EXTRA_ENVIRONMENT): one timing session, which must finish
hold_compare_session = { $(call hold_compare_env,$(1)) HOLD_COMPARE_SETTINGS=$(3) HOLD_COMPARE_OUT=$(HOLD_COMPARE_DIR)/$(1)/$(2).tsv \
	$(5) $(CHECKS_TASKSET) $(4) scripts/hold_compare.tcl > $(HOLD_COMPARE_DIR)/$(1)/$(2).log 2>&1 \
	&& grep -q "^HOLD COMPARE DONE" $(HOLD_COMPARE_DIR)/$(1)/$(2).log; } \
	|| { echo "hold compare $(1) $(2) failed"; tail -5 $(HOLD_COMPARE_DIR)/$(1)/$(2).log; exit 1; }

# $(call hold_compare_level,LEVEL)
define hold_compare_level
	@mkdir -p $(HOLD_COMPARE_DIR)/$(1)
	@ls $(HOLD_COMPARE_FLOW)/$(1)/final.def $(HOLD_COMPARE_FLOW)/$(1)/final.spef $(HOLD_COMPARE_SIGNOFF)/$(1)/parasitics/FF.spef
	@$(foreach mode,$(HOLD_COMPARE_MODES), \
	    $(call hold_compare_session,$(1),signoff_$(mode),signoff,$(HOLD_COMPARE_STA), \
	        SIGNOFF_MODE=$(mode) HOLD_COMPARE_SPEF=$(HOLD_COMPARE_SIGNOFF)/$(1)/parasitics/FF.spef) && \
	    $(call hold_compare_session,$(1),extraction_$(mode),signoff,$(HOLD_COMPARE_STA), \
	        SIGNOFF_MODE=$(mode) HOLD_COMPARE_SPEF=$(HOLD_COMPARE_FLOW)/$(1)/final.spef) &&) true
	$(PYTHON) scripts/hold_compare.py clock-spef --def $(HOLD_COMPARE_FLOW)/$(1)/final.def \
	    --spef $(HOLD_COMPARE_SIGNOFF)/$(1)/parasitics/FF.spef --out $(HOLD_COMPARE_DIR)/$(1)/signoff_clock_nets.spef
	@$(call hold_compare_session,$(1),flow,flow,$(PNR),SIGNOFF_MODE=func)
	@$(call hold_compare_session,$(1),flow_signoff_spef,flow,$(PNR), \
	    SIGNOFF_MODE=func HOLD_COMPARE_SPEF=$(HOLD_COMPARE_SIGNOFF)/$(1)/parasitics/FF.spef)
	@$(call hold_compare_session,$(1),flow_clock_spef,flow,$(PNR), \
	    SIGNOFF_MODE=func HOLD_COMPARE_NET_SPEF=$(HOLD_COMPARE_DIR)/$(1)/signoff_clock_nets.spef)
	$(PYTHON) scripts/hold_compare.py table --level $(1) --dir $(HOLD_COMPARE_DIR)/$(1) \
	    --signoff-timing $(HOLD_COMPARE_SIGNOFF)/$(1)/timing --modes $(HOLD_COMPARE_MODES) --near $(HOLD_COMPARE_NEAR) \
	    --require flow_signoff_spef flow_clock_spef --rows $(HOLD_COMPARE_DIR)/$(1)/ends.tsv \
	    > $(HOLD_COMPARE_DIR)/$(1)/table.txt || { cat $(HOLD_COMPARE_DIR)/$(1)/table.txt; exit 1; }
	$(PYTHON) scripts/hold_compare.py nets --def $(HOLD_COMPARE_FLOW)/$(1)/final.def \
	    --signoff-spef $(HOLD_COMPARE_SIGNOFF)/$(1)/parasitics/FF.spef --flow-spef $(HOLD_COMPARE_FLOW)/$(1)/final.spef \
	    > $(HOLD_COMPARE_DIR)/$(1)/nets.txt || { cat $(HOLD_COMPARE_DIR)/$(1)/nets.txt; exit 1; }
	@cat $(HOLD_COMPARE_DIR)/$(1)/table.txt $(HOLD_COMPARE_DIR)/$(1)/nets.txt
endef

.PHONY: hold-compare hold-compare-self-test $(addprefix hold-compare-,$(HOLD_COMPARE_LEVELS))

hold-compare: $(addprefix hold-compare-,$(HOLD_COMPARE_LEVELS))

$(addprefix hold-compare-,$(HOLD_COMPARE_LEVELS)): hold-compare-%:
	$(call hold_compare_level,$*)

# The good tables of tests/cases/hold_compare must pass and give their largest difference. Bad inputs: a reproduction
# 0.5 ps off the sign-off's record, a flow table cut short, one with a field missing, a missing table, a SPEF with an
# unparsed line in a net, a SPEF without the DEF's clock net, and a timing session whose SPEF is missing.
HOLD_COMPARE_CASES = tests/cases/hold_compare
HOLD_COMPARE_BAD = $(HOLD_COMPARE_DIR)/self_test
# $(call hold_compare_fails,LOG,MESSAGE,COMMAND): the command must fail and say MESSAGE
hold_compare_fails = { ! { $(3); } > $(HOLD_COMPARE_BAD)/$(1) 2>&1 && grep -q "$(2)" $(HOLD_COMPARE_BAD)/$(1) \
	&& echo "  failed as it should: $$(tail -1 $(HOLD_COMPARE_BAD)/$(1))"; } \
	|| { echo "hold compare self-test $(1): no failure saying '$(2)'"; cat $(HOLD_COMPARE_BAD)/$(1); exit 1; }
# $(call hold_compare_case,NAME,FILE,AS): the good tables with FILE of the cases in place of AS, or without AS
hold_compare_case = rm -rf $(HOLD_COMPARE_BAD)/$(1) && cp -r $(HOLD_COMPARE_CASES)/good $(HOLD_COMPARE_BAD)/$(1) \
	&& $(if $(2),cp $(HOLD_COMPARE_CASES)/$(2) $(HOLD_COMPARE_BAD)/$(1)/$(3),rm $(HOLD_COMPARE_BAD)/$(1)/$(3))
hold_compare_table = $(PYTHON) scripts/hold_compare.py table --level cases --dir $(HOLD_COMPARE_BAD)/$(1) \
	--signoff-timing $(HOLD_COMPARE_CASES)/timing --modes func
hold_compare_nets = $(PYTHON) scripts/hold_compare.py nets --def $(HOLD_COMPARE_CASES)/small.def \
	--signoff-spef $(HOLD_COMPARE_CASES)/$(1) --flow-spef $(HOLD_COMPARE_CASES)/small_flow.spef

hold-compare-self-test: scripts/hold_compare.py scripts/hold_compare.tcl
	@rm -rf $(HOLD_COMPARE_BAD)
	@mkdir -p $(HOLD_COMPARE_BAD)
	rm -rf $(HOLD_COMPARE_BAD)/good && cp -r $(HOLD_COMPARE_CASES)/good $(HOLD_COMPARE_BAD)/good
	$(call hold_compare_table,good) > $(HOLD_COMPARE_BAD)/good.log
	grep -Eq '^``u_b.q_reg\$$_DFF_P_/D``\s+func\s+4.00\s+12.50\s+\+8.50\s+\+8.50\s+\+0.00\s+\+0.00\s+\+8.00$$' \
	    $(HOLD_COMPARE_BAD)/good.log
	$(call hold_compare_nets,small_signoff.spef) > $(HOLD_COMPARE_BAD)/nets_good.log
	grep -Eq '^``clk_leaf``\s+20.0\s+M4\s+4.00\s+3.50\s+1.00\s+0.00\s+500\s+500\s+1.60\s+1.35$$' \
	    $(HOLD_COMPARE_BAD)/nets_good.log
	@$(call hold_compare_case,reproduction_off,reproduction_off.tsv,signoff_func.tsv)
	@$(call hold_compare_fails,reproduction_off.log,reproduction differs from the sign-off's record by up to 0.5000 ps, \
	    $(call hold_compare_table,reproduction_off))
	@$(call hold_compare_case,flow_cut,flow_cut.tsv,flow.tsv)
	@$(call hold_compare_fails,flow_cut.log,flow.tsv: no '# ends' trailer,$(call hold_compare_table,flow_cut))
	@$(call hold_compare_case,flow_garbled,flow_garbled.tsv,flow.tsv)
	@$(call hold_compare_fails,flow_garbled.log,flow.tsv:3: unparsed line,$(call hold_compare_table,flow_garbled))
	@$(call hold_compare_case,no_extraction,,extraction_func.tsv)
	@$(call hold_compare_fails,no_extraction.log,extraction_func.tsv is missing or empty, \
	    $(call hold_compare_table,no_extraction))
	@$(call hold_compare_fails,nets_garbled.log,small_garbled.spef:39: unparsed line in a net, \
	    $(call hold_compare_nets,small_garbled.spef))
	@$(call hold_compare_fails,clock_spef_missing.log,1 clock nets of the DEF have no parasitics, \
	    $(PYTHON) scripts/hold_compare.py clock-spef --def $(HOLD_COMPARE_CASES)/small.def \
	        --spef $(HOLD_COMPARE_CASES)/small_no_clock.spef --out $(HOLD_COMPARE_BAD)/clock_nets.spef)
	@$(call hold_compare_fails,session_no_spef.log,HOLD_COMPARE_SPEF: .* is missing or empty, \
	    HOLD_COMPARE_SETTINGS=signoff HOLD_COMPARE_LEVEL=dpc_part SIGNOFF_MODE=func \
	    HOLD_COMPARE_OUT=$(HOLD_COMPARE_BAD)/session/ends.tsv HOLD_COMPARE_SPEF=$(HOLD_COMPARE_BAD)/absent.spef \
	    $(HOLD_COMPARE_STA) scripts/hold_compare.tcl)
	@echo "hold compare self-test: the good tables passed, all seven bad inputs failed"
