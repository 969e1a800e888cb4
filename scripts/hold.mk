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
HOLD_SPEF_FF ?= $(firstword $(wildcard $(BUILD)/signoff/thrasher_dpc/parasitics/FF.spef) $(TOP_DIR)/final.spef)
HOLD_SPEF_SS ?= $(firstword $(wildcard $(BUILD)/signoff/thrasher_dpc/parasitics/SS.spef) $(TOP_DIR)/final.spef)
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
