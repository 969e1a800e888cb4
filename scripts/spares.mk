# SPARE CELLS
# The spare groups of both levels' routed DEFs held to the plan's rules (Spare cells in the plan): a group within
# SPARE_LIMIT of every register, the groups' cells and ties as flow/common/spares.tcl builds them, open outputs, and
# at the top no spare in the fuse bank's keep-out at the die's north-east corner. The room reports give the share of
# the M2 to M5 tracks that wires take round each group, for the wires of a fix.
SPARE_DIR ?= $(CHECKS_DIR)/spares
SPARE_GROUPS ?= flow/common/spares.tcl
SPARE_LIMIT ?= 15
SPARE_KEEPOUT ?= 50
SPARE_PART_DEF ?= $(DPC_PART_DIR)/final.def
SPARE_TOP_DEF ?= $(TOP_DIR)/final.def
SPARE_LEFS ?= $(TOP_FLOORPLAN_LEFS)
# An ECO patch names the spare cells that it uses; they are held to the patch, the rest to the plan. No layout has
# used any.
SPARE_TOP_USED ?=

# $(call spare_check,DEF,LEFS,REPORT,EXTRA_OPTIONS)
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --lef $(2) --groups $(SPARE_GROUPS) --limit $(SPARE_LIMIT) \
	--report $(3) $(4)
# Each report must end on its verdict and hold every section.
spare_report_whole = for section in GROUPS TOTALS "REGISTER DISTANCE" CHECKS; do \
	    grep -qx "\# $$section" $(1) || { echo "$(1) has no $$section section"; exit 1; }; done; \
	grep -qx "SPARE CHECK PASS" $(1) || { echo "$(1) has no verdict"; exit 1; }

.PHONY: spare-check spare-check-self-test

spare-check:
	@mkdir -p $(SPARE_DIR)
	$(call spare_check,$(SPARE_PART_DEF),$(SPARE_LEFS),$(SPARE_DIR)/dpc_part.txt) > $(SPARE_DIR)/dpc_part.log 2>&1; \
	    status=$$?; tail -25 $(SPARE_DIR)/dpc_part.log; exit $$status
	$(call spare_check,$(SPARE_TOP_DEF),$(SPARE_LEFS),$(SPARE_DIR)/thrasher_dpc.txt, \
	    --keepout-corner $(SPARE_KEEPOUT) $(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED))) \
	    > $(SPARE_DIR)/thrasher_dpc.log 2>&1; \
	    status=$$?; tail -25 $(SPARE_DIR)/thrasher_dpc.log; exit $$status
	@$(call spare_report_whole,$(SPARE_DIR)/dpc_part.txt)
	@$(call spare_report_whole,$(SPARE_DIR)/thrasher_dpc.txt)
	$(PYTHON) scripts/spare_room.py --def $(SPARE_PART_DEF) > $(SPARE_DIR)/dpc_part_room.txt
	$(PYTHON) scripts/spare_room.py --def $(SPARE_TOP_DEF) > $(SPARE_DIR)/thrasher_dpc_room.txt
	@for room in $(SPARE_DIR)/dpc_part_room.txt $(SPARE_DIR)/thrasher_dpc_room.txt; do tail -n 2 $$room; done

# Bad inputs from tests/cases/spares, a tiny level of two groups on an 80 um die with a 20 um keep-out: a group
# missing a cell, a spare input on a rail, another on a logic net, a spare output with a load, a register far from
# both groups, a spare in the keep-out, a component line cut short and a missing DEF. Each must fail with its own
# message, and the good level must pass.
SPARE_CASES = tests/cases/spares
SPARE_BAD = $(SPARE_DIR)/self_test
spare_case = $(call spare_check,$(SPARE_CASES)/$(1).def,$(SPARE_CASES)/cells.lef,$(SPARE_BAD)/$(1).txt, \
	--keepout-corner 20 $(2))
# $(call spare_fails,CASE,MESSAGE): the case must fail and say MESSAGE
spare_fails = { ! $(call spare_case,$(1)) > $(SPARE_BAD)/$(1).log 2>&1 && grep -qF '$(2)' $(SPARE_BAD)/$(1).log \
	&& echo "  $(1) failed as it should: $$(grep -F '$(2)' $(SPARE_BAD)/$(1).log | tail -1)"; } \
	|| { echo "spare self-test $(1): no failure saying '$(2)'"; cat $(SPARE_BAD)/$(1).log; exit 1; }

spare-check-self-test: scripts/spare_check.py $(SPARE_CASES)/used.v $(SPARE_CASES)/used_wrong.v
	@rm -rf $(SPARE_BAD)
	@mkdir -p $(SPARE_BAD)
	@$(call spare_case,good) > $(SPARE_BAD)/good.log 2>&1 || { cat $(SPARE_BAD)/good.log; exit 1; }
	@$(call spare_report_whole,$(SPARE_BAD)/good.txt)
	@grep -q "^spare_g1  *39.461  *29.973  *10  *1.196 " $(SPARE_BAD)/good.txt \
	    && grep -qx "largest 13.241 um: r2 to spare_g0" $(SPARE_BAD)/good.txt \
	    || { echo "spare self-test: the good case's report lacks its group or distance line"; exit 1; }
	@$(call spare_fails,missing_cell,spare_g1 lacks its nor2)
	@$(call spare_fails,rail_input,spare_g0_nand2a/B is tied straight to the rail VSS)
	@$(call spare_fails,logic_input,spare_g1_xnor2/A is on the logic net n1)
	@$(call spare_fails,output_load,spare_g0_inva/Y is not open: it drives u_nand/B)
	@$(call spare_fails,far_register,r2 farther than 15 um from every spare group (the farthest at 55.92 um))
	@$(call spare_fails,keepout,spare_g1_invb in the keep-out)
	@$(call spare_fails,cut_short,cut_short.def:14: unparsed component line)
	@$(call spare_fails,absent,absent.def is missing)
	@$(call spare_case,logic_input,--used $(SPARE_CASES)/used.v) > $(SPARE_BAD)/used.log 2>&1 \
	    && grep -qx "spare_g1_xnor2 A=n1" $(SPARE_BAD)/logic_input.txt \
	    || { echo "spare self-test: a spare input that the ECO's patch names was not taken"; cat $(SPARE_BAD)/used.log; exit 1; }
	@! $(call spare_case,logic_input,--used $(SPARE_CASES)/used_wrong.v) > $(SPARE_BAD)/used_wrong.log 2>&1 \
	    && grep -qF "spare_g1_xnor2/A is on n1, not on n2 as the patch says" $(SPARE_BAD)/used_wrong.log \
	    && echo "  used_wrong failed as it should" \
	    || { echo "spare self-test: a patch that the layout does not hold passed"; cat $(SPARE_BAD)/used_wrong.log; exit 1; }
	@! $(PYTHON) scripts/spare_room.py --def $(SPARE_CASES)/good.def > $(SPARE_BAD)/room.log 2>&1 \
	    && grep -q "no routed M2 to M5 wire" $(SPARE_BAD)/room.log \
	    || { echo "spare self-test: the room report took a level without wires"; exit 1; }
	@echo "spare check self-test: the good level passed, all eight bad inputs failed with their messages," \
	    "an ECO's spare was taken as used, a patch that the layout does not hold failed, and the room report" \
	    "stopped on a level without wires"

# CLOCK TREE COMPARE
# Cases from tests/cases/clock_tree, a tiny level with a root buffer, two leaf buffers, a clock gate and one spare
# flop: the good change clocks the spare flop from a leaf, and each bad one must fail with its own message.
CLOCK_TREE_CASES = tests/cases/clock_tree
CLOCK_TREE_BAD = $(SPARE_DIR)/clock_tree_self_test
clock_tree_case = $(PYTHON) scripts/clock_tree_compare.py --start $(CLOCK_TREE_CASES)/start.def \
	--final $(CLOCK_TREE_CASES)/$(1).def --sink spare_g0_flop/CLK --lef $(CLOCK_TREE_CASES)/cells.lef
# $(call clock_tree_fails,CASE,MESSAGE): the case must fail and say MESSAGE
clock_tree_fails = { ! $(call clock_tree_case,$(1)) > $(CLOCK_TREE_BAD)/$(1).log 2>&1 \
	&& grep -qF '$(2)' $(CLOCK_TREE_BAD)/$(1).log \
	&& echo "  $(1) failed as it should: $$(grep -F '$(2)' $(CLOCK_TREE_BAD)/$(1).log | tail -1)"; } \
	|| { echo "clock tree self-test $(1): no failure saying '$(2)'"; cat $(CLOCK_TREE_BAD)/$(1).log; exit 1; }

.PHONY: clock-tree-compare-self-test
clock-tree-compare-self-test: scripts/clock_tree_compare.py
	@rm -rf $(CLOCK_TREE_BAD)
	@mkdir -p $(CLOCK_TREE_BAD)
	@$(call clock_tree_case,good) > $(CLOCK_TREE_BAD)/good.log 2>&1 || { cat $(CLOCK_TREE_BAD)/good.log; exit 1; }
	@grep -qx "grown clknet_leaf_0_core_clk: 3 to 4 pins" $(CLOCK_TREE_BAD)/good.log \
	    && grep -qx "CLOCK TREE PASS" $(CLOCK_TREE_BAD)/good.log \
	    || { echo "clock tree self-test: the good case lacks its grown net or verdict"; exit 1; }
	@$(call clock_tree_fails,moved_buffer,clkbuf_leaf_0_core_clk changed: BUFx4_ASAP7_75t_L PLACED 3240 1080 N -> BUFx4_ASAP7_75t_L PLACED 3294)
	@$(call clock_tree_fails,turned_buffer,clkbuf_leaf_1_core_clk changed: BUFx4_ASAP7_75t_L PLACED 3240 5400 FS -> BUFx4)
	@$(call clock_tree_fails,resized_buffer,clkbuf_0_core_clk changed: BUFx4_ASAP7_75t_L PLACED 1080 1080 N -> BUFx6f)
	@$(call clock_tree_fails,lost_sink,clock net clknet_leaf_0_core_clk lost r[1]/CLK)
	@$(call clock_tree_fails,extra_sink,gained spare_g0_flop/CLK spare_g0_flop/SE$(comma) not spare_g0_flop/CLK alone)
	@$(call clock_tree_fails,second_net,2 clock nets gained sinks: clknet_leaf_0_core_clk clknet_leaf_1_core_clk)
	@$(call clock_tree_fails,no_sink,no clock net gained spare_g0_flop/CLK)
	@$(call clock_tree_fails,cut_short,cut_short.def: COMPONENTS says 11$(comma) 10 read)
	@$(call clock_tree_fails,absent,absent.def is missing)
	@echo "clock tree self-test: the good change passed and all nine bad inputs failed with their messages"
