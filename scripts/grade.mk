# PATH CLASSES OF A GRADE
# Every failing endpoint of both levels' sign-off runs and of the flat design, one mode and corner a session, by path
# class, and each partition port group's use of its budget on both sides. GRADE_PART_RUN and GRADE_TOP_RUN name the
# sign-off folders whose layout, extraction and constraints are timed; the flat design reads their SPEFs.
GRADE_DIR ?= $(CHECKS_DIR)/grade_paths
GRADE_PART_RUN ?= $(BUILD)/signoff/$(PART_NAME)
GRADE_TOP_RUN ?= $(BUILD)/signoff/$(TOP_NAME)
GRADE_LEVEL_SESSIONS ?= func_SS bist_SS shift_SS func_FF bist_FF shift_FF
GRADE_FLAT_SESSIONS ?= func_SS bist_SS shift_SS func_FF bist_FF shift_FF
GRADE_THROUGH ?= u_part*/rb_req u_part*/rb_accept u_part*/poll_valid u_part*/poll_lane
GRADE_TIMEOUT ?= 1800
# Setup endpoints under this slack (ps) are listed too; 0 lists the failing ones.
GRADE_SETUP_LISTED ?= 0

.PHONY: grade-paths grade-paths-self-test

# $(call grade_level,part|top,RUN,MODE_CORNER,EXTRA_LIBRARIES)
# OpenROAD reads the sign-off's database, which the router's own build does not, as for make eco-endpoint.
grade_level = { session=$(3); GRADE_SETUP_LISTED=$(GRADE_SETUP_LISTED) GRADE_SOURCE=run GRADE_RUN=$(2) GRADE_MODE=$${session%_*} GRADE_CORNER=$${session\#*_} \
	GRADE_KIT_LIBS=$(KIT_LIB_DIR) GRADE_EXTRA_LIBS="$(4)" GRADE_REPORT=$(GRADE_DIR)/$(1)_$${session}.txt \
	$(CHECKS_TASKSET) timeout $(GRADE_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/grade_endpoints.tcl \
	> $(GRADE_DIR)/$(1)_$${session}.log 2>&1 && grep -q "^GRADE ENDPOINTS DONE" $(GRADE_DIR)/$(1)_$${session}.log \
	|| { echo "grade paths: $(1) $${session} failed"; tail -5 $(GRADE_DIR)/$(1)_$${session}.log; exit 1; }; }

# The flat sessions take every input as the flat check does, but the SPEFs, which are the sign-off runs' own.
grade_flat = { session=$(1); corner=$${session\#*_}; PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_TOP_NETLIST=$(BUILD)/thrasher_dpc/final.v FLAT_PART_NETLIST=$(BUILD)/dpc_part/final.v \
	FLAT_TOP_SPEF=$(GRADE_TOP_RUN)/parasitics/$$corner.spef FLAT_PART_SPEF=$(GRADE_PART_RUN)/parasitics/$$corner.spef \
	FLAT_MACRO_LIB=$(REGISTER_FILE_LIB) FLAT_SDC=$(TOP_SDC) FLAT_PART_INSTANCES="$(PART_INSTANCES)" \
	FLAT_TRACE_PINS= SIGNOFF_MODE=$${session%_*} FLAT_CORNER=$$corner FLAT_OUT=$(GRADE_DIR)/flat_check \
	GRADE_SETUP_LISTED=$(GRADE_SETUP_LISTED) GRADE_SOURCE=flat GRADE_THROUGH='$(GRADE_THROUGH)' GRADE_REPORT=$(GRADE_DIR)/flat_$${session}.txt \
	$(CHECKS_TASKSET) timeout $(GRADE_TIMEOUT) $(PNR) scripts/grade_endpoints.tcl > $(GRADE_DIR)/flat_$${session}.log 2>&1 \
	&& grep -q "^GRADE ENDPOINTS DONE" $(GRADE_DIR)/flat_$${session}.log \
	|| { echo "grade paths: flat $${session} failed"; tail -5 $(GRADE_DIR)/flat_$${session}.log; exit 1; }; }

grade-paths: scripts/grade_endpoints.tcl scripts/grade_paths.py $(REGISTER_FILE_LIB)
	@mkdir -p $(GRADE_DIR)
	@for session in $(GRADE_LEVEL_SESSIONS); do \
	    $(call grade_level,part,$(GRADE_PART_RUN),$$session,$(REGISTER_FILE_LIB)); \
	    $(call grade_level,top,$(GRADE_TOP_RUN),$$session,$(REGISTER_FILE_LIB) $(DPC_PART_VIEWS)/dpc_part_%CORNER%.lib); \
	done
	@for session in $(GRADE_FLAT_SESSIONS); do $(call grade_flat,$$session); done
	$(PYTHON) scripts/grade_paths.py classes $(GRADE_DIR)/part_*.txt $(GRADE_DIR)/top_*.txt $(GRADE_DIR)/flat_*.txt \
	    > $(GRADE_DIR)/classes.txt
	$(PYTHON) scripts/grade_paths.py budget --part $(GRADE_DIR)/part_func_SS.txt --flat $(GRADE_DIR)/flat_func_SS.txt \
	    --grade $(GRADE) --period $$(tclsh sdc/grades.tcl $(GRADE) period_ps) > $(GRADE_DIR)/budget.txt
	@cat $(GRADE_DIR)/classes.txt $(GRADE_DIR)/budget.txt

# Each bad report must fail with its own message, and the good one must give its two classes.
GRADE_CASES = tests/cases/grade_paths

grade-paths-self-test: scripts/grade_paths.py
	@mkdir -p $(CHECKS_DIR)
	@for case in unclassified:"unclassified setup endpoint u_part2/u_mystery" unparsed:"unparsed line" \
	    truncated:"no end line" miscounted:"the end line counts" worst:"but the listed worst" \
	    levels:"must give the levels"; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if $(PYTHON) scripts/grade_paths.py classes $(GRADE_CASES)/$$name.txt > /dev/null 2> $(CHECKS_DIR)/grade_$$name.err; then \
	        echo "grade paths self-test: $$name.txt passed"; exit 1; fi; \
	    grep -q "$$message" $(CHECKS_DIR)/grade_$$name.err || { echo "grade paths self-test: $$name.txt failed otherwise:"; \
	        cat $(CHECKS_DIR)/grade_$$name.err; exit 1; }; \
	done
	@$(PYTHON) scripts/grade_paths.py classes $(GRADE_CASES)/good.txt > $(CHECKS_DIR)/grade_good.txt
	@grep -q "^func SS setup flat_partition SRAM_read_address 2 -49.6 -68.2 " $(CHECKS_DIR)/grade_good.txt \
	    && grep -q "^func SS setup flat_partition_through_the_top rollback_FIFO 1 -3.0 -3.0 " $(CHECKS_DIR)/grade_good.txt \
	    || { echo "grade paths self-test: good.txt gave"; cat $(CHECKS_DIR)/grade_good.txt; exit 1; }
	@! $(PYTHON) scripts/grade_paths.py budget --part $(GRADE_CASES)/budget_part.txt --flat $(GRADE_CASES)/good.txt \
	    --grade 1g --period 1000 > /dev/null 2> $(CHECKS_DIR)/grade_budget.err
	@grep -q "port mystery_in is in no port group" $(CHECKS_DIR)/grade_budget.err \
	    || { echo "grade paths self-test: the budget's bad port gave"; cat $(CHECKS_DIR)/grade_budget.err; exit 1; }
	@echo "grade paths self-test: seven bad reports failed, the good one passed"
