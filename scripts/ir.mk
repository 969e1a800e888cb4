# IR MAPS AND TABLES
# Pictures and tables from the sign-off's static IR results of each level (NET.voltage.csv, NET.tcl, report.json in
# IR_TOP_DIR and IR_PART_DIR) and the routed DEFs: drop maps, unit maps, the virus power in a window by cell class and
# unit, and the drop end to end in each partition copy against the limit. Each script has a self-test that feeds it
# a bad input from tests/cases/ir/ and needs it to fail with its message.
IR_TOP_DIR ?= $(BUILD)/signoff/$(TOP_NAME)
IR_PART_DIR ?= $(BUILD)/signoff/$(PART_NAME)
IR_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS ?= $(wildcard $(IR_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(IR_LEF_DIR)/fakeregfile_*.lef) \
	$(DPC_PART_DIR)/views/dpc_part.lef
IR_BUMPS ?= $(TOP_DIR)/reports/bumps.txt
IR_FLOORPLAN ?= $(TOP_DIR)/reports/floorplan.txt
IR_WORST ?= 10
IR_WINDOW ?= 0 240 25.92 280
IR_LOAD_RAIL ?= VSS
IR_DOC ?= doc
IR_CASES = tests/cases/ir
IR_BAD = $(BUILD)/ir_self_test

# $(call ir_map,DEF,IR_DIR,RAIL,OUT,EXTRA_OPTIONS)
ir_map = $(PYTHON) scripts/ir_map.py --def $(1) --lef $(IR_LEFS) --ir-dir $(2) --rail $(3) --worst $(IR_WORST) \
	--out $(4) $(5)
# $(call ir_fails,LOG,MESSAGE,COMMAND): the command must fail and say MESSAGE
ir_fails = { ! $(3) > $(IR_BAD)/$(1) 2>&1 && grep -q "$(2)" $(IR_BAD)/$(1) \
	&& echo "  failed as it should: $$(tail -1 $(IR_BAD)/$(1))"; } \
	|| { echo "ir self-test $(1): no failure saying '$(2)'"; cat $(IR_BAD)/$(1); exit 1; }

.PHONY: ir-maps unit-maps ir-load ir-copies ir-feed ir-places ir-scripts-self-test

# BEFORE AND AFTER
# The drop at the named places of each level, for the runs given as LABEL IR_DIR DEF triples: IR_PLACES_PART_RUNS
# and IR_PLACES_TOP_RUNS (default: the current sign-off of each level alone).
IR_PLACES_PART_RUNS ?= current $(IR_PART_DIR) $(DPC_PART_DIR)/final.def
IR_PLACES_TOP_RUNS ?= current $(IR_TOP_DIR) $(TOP_DIR)/final.def
# Band round the fuse-bank keep-out, one bump pitch. From release 1.2 no own cell of the top lies within it (the
# nearest is 60 um away), and the place then fails as empty; IR_FUSE_BAND=100 reads the nearest cells.
IR_FUSE_BAND ?= 50
ir_runs = $(foreach i,$(shell seq 1 3 $(words $(1))),--run $(wordlist $(i),$(shell expr $(i) + 2),$(1)))

ir-places:
	$(PYTHON) scripts/ir_places.py --level dpc_part $(call ir_runs,$(IR_PLACES_PART_RUNS)) --lef $(IR_LEFS) \
	    --tags u_tags. --sram $(REGISTER_FILE)
	$(PYTHON) scripts/ir_places.py --level thrasher_dpc $(call ir_runs,$(IR_PLACES_TOP_RUNS)) --lef $(IR_LEFS) \
	    --floorplan $(IR_FLOORPLAN) --copies dpc_part --fuse-band $(IR_FUSE_BAND)

ir-maps:
	$(call ir_map,$(TOP_DIR)/final.def,$(IR_TOP_DIR),VSS,$(IR_DOC)/ir_top_VSS$(GRADE_SUFFIX).png,--bumps $(IR_BUMPS))
	$(call ir_map,$(TOP_DIR)/final.def,$(IR_TOP_DIR),VDD,$(IR_DOC)/ir_top_VDD$(GRADE_SUFFIX).png,--bumps $(IR_BUMPS))
	$(call ir_map,$(DPC_PART_DIR)/final.def,$(IR_PART_DIR),VDD,$(IR_DOC)/ir_part_VDD$(GRADE_SUFFIX).png)
	$(call ir_map,$(DPC_PART_DIR)/final.def,$(IR_PART_DIR),VSS,$(IR_DOC)/ir_part_VSS$(GRADE_SUFFIX).png)

unit-maps:
	$(PYTHON) scripts/ir_map.py --by unit --def $(TOP_DIR)/final.def --lef $(IR_LEFS) --out $(IR_DOC)/units_top$(GRADE_SUFFIX).png
	$(PYTHON) scripts/ir_map.py --by unit --def $(DPC_PART_DIR)/final.def --lef $(IR_LEFS) --out $(IR_DOC)/units_part$(GRADE_SUFFIX).png

ir-load:
	$(PYTHON) scripts/ir_load.py --def $(TOP_DIR)/final.def --lef $(IR_LEFS) --ir-dir $(IR_TOP_DIR) \
	    --rail $(IR_LOAD_RAIL) --window $(IR_WINDOW)

ir-feed:
	$(PYTHON) scripts/ir_feed.py --ir-dir $(IR_TOP_DIR) --rail $(IR_LOAD_RAIL) --window $(IR_WINDOW) \
	    --width M5=0.12 --width M8=0.96 --width M9=1.6

ir-copies:
	$(PYTHON) scripts/ir_copies.py --top $(IR_TOP_DIR) --part $(IR_PART_DIR) --floorplan $(IR_FLOORPLAN)

ir-scripts-self-test:
	@mkdir -p $(IR_BAD)
	@$(call ir_fails,map_garbled.log,VSS.voltage.csv:3: unparsed line,$(PYTHON) scripts/ir_map.py \
	    --def $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --ir-dir $(IR_CASES)/garbled --out $(IR_BAD)/x.png)
	@$(call ir_fails,map_stranger.log,instances of .* are not in,$(PYTHON) scripts/ir_map.py \
	    --def $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --ir-dir $(IR_CASES)/stranger --out $(IR_BAD)/x.png)
	@$(call ir_fails,map_missing.log,VDD.tcl is missing,$(PYTHON) scripts/ir_map.py --rail VDD \
	    --def $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --ir-dir $(IR_CASES)/level --out $(IR_BAD)/x.png)
	@$(call ir_fails,load_empty.log,holds no instance,$(PYTHON) scripts/ir_load.py \
	    --def $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --ir-dir $(IR_CASES)/level --window 6 3 9 4)
	@$(call ir_fails,copies_missing_copy.log,has no row of u_part5,$(PYTHON) scripts/ir_copies.py \
	    --top $(IR_CASES)/copies/top --part $(IR_CASES)/copies/part --floorplan $(IR_CASES)/copies/floorplan.txt)
	@$(call ir_fails,copies_bad_report.log,report.json is missing or unreadable,$(PYTHON) scripts/ir_copies.py \
	    --top $(IR_CASES)/copies/top_all --part $(IR_CASES)/copies/part_badreport \
	    --floorplan $(IR_CASES)/copies/floorplan.txt)
	@$(call ir_fails,copies_missing_rail.log,VDD.voltage.csv is missing,$(PYTHON) scripts/ir_copies.py \
	    --top $(IR_CASES)/copies/top_all --part $(IR_CASES)/copies/part_norail \
	    --floorplan $(IR_CASES)/copies/floorplan.txt)
	@$(call ir_fails,feed_garbled.log,VSS.current.csv:3: unparsed line,$(PYTHON) scripts/ir_feed.py \
	    --ir-dir $(IR_CASES)/feed_garbled --window 0 0 2 4 --width M8=0.96)
	@$(PYTHON) scripts/ir_map.py --def $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --ir-dir $(IR_CASES)/level \
	    --out $(IR_BAD)/tiny.png > $(IR_BAD)/map_good.log 2>&1 || { cat $(IR_BAD)/map_good.log; exit 1; }
	@$(PYTHON) scripts/ir_copies.py --top $(IR_CASES)/copies/top_all --part $(IR_CASES)/copies/part \
	    --floorplan $(IR_CASES)/copies/floorplan.txt > $(IR_BAD)/copies_good.log 2>&1 \
	    || { cat $(IR_BAD)/copies_good.log; exit 1; }
	@$(call ir_fails,places_empty.log,no cell lies in the place 'tag array',$(PYTHON) scripts/ir_places.py \
	    --level tiny --run bad $(IR_CASES)/places $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --tags u_zz.)
	@$(call ir_fails,places_missing.log,VDD.tcl is missing,$(PYTHON) scripts/ir_places.py \
	    --level tiny --run bad $(IR_CASES)/level $(IR_CASES)/tiny.def --lef $(IR_CASES)/tiny.lef --tags u_a.)
	@$(PYTHON) scripts/ir_places.py --level tiny --run good $(IR_CASES)/places $(IR_CASES)/tiny.def \
	    --lef $(IR_CASES)/tiny.lef --tags u_a. > $(IR_BAD)/places_good.log 2>&1 \
	    || { cat $(IR_BAD)/places_good.log; exit 1; }
	@grep -q "^tag array  *u_a.r\[0\]\$$_DFF_P_  *3.00, 0.429, 0.536" $(IR_BAD)/places_good.log \
	    || { echo "ir self-test: ir_places.py gives the wrong VSS drop for the tiny tag array"; exit 1; }
	@echo "ir scripts self-test: all ten bad inputs failed with their messages, the three good ones passed"
