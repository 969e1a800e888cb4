# NETLIST TESTS
# The latest netlist of each level is tested: the routed one once it exists, else the placed one. Netlists and chain
# reports are inputs here, never targets, so that a test does not start the layout flow.
include tools/sim.mk

DFT_DIR ?= $(BUILD)/dft
PART_TEST_NETLIST ?= $(firstword $(wildcard $(BUILD)/dpc_part/final.v) $(BUILD)/dpc_part/5_place.v)
TOP_TEST_NETLIST ?= $(firstword $(wildcard $(BUILD)/thrasher_dpc/final.v) $(BUILD)/thrasher_dpc/3_place.v)
PART_CHAIN_REPORT ?= $(BUILD)/dpc_part/reports/scan_chains.txt
TOP_CHAIN_REPORT ?= $(TOP_DIR)/reports/scan_chains.txt

# $(call need_files,FILES): stops when one of them is missing
need_files = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing)))

.PHONY: netlist-tests scan-check scan-check-dpc_part scan-check-thrasher_dpc scan-check-self-test \
	reset-check reset-check-dpc_part reset-check-thrasher_dpc reset-check-self-test

netlist-tests: scan-check scan-check-self-test reset-check reset-check-self-test

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT models are run-time copies with the cell names
# changed.
KIT_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_*.v)) \
	$(wildcard $(KIT_MODEL_DIR)/empty.v)
CELL_MODELS = $(DFT_DIR)/cells/models.f

$(CELL_MODELS): rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
	$(if $(word 6,$(KIT_MODELS)),,$(error the kit's cell models are missing from $(KIT_MODEL_DIR)))
	@mkdir -p $(@D)
	@rm -f $@
	@for flavour in L SL R; do \
	    for model in $(KIT_MODELS); do \
	        copy=$(@D)/$${flavour}_$$(basename $$model); \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	        echo $$copy >> $@; \
	    done; \
	done
	@printf '%s\n' $^ >> $@

# RUNS
# $(call netlist_run,RUN,BENCH,SOURCES,PLUSARGS,WORD): runs the bench and needs its "WORD PASS" line.
define netlist_run
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(3) > $(DFT_DIR)/$(1).f
	@start=$$(date +%s); \
	$(call simulate,$(CELL_MODELS) $(DFT_DIR)/$(1).f $(4),$(2),$(DFT_DIR)/$(1).log); status=$$?; \
	grep -v "bits checked, 0 wrong" $(DFT_DIR)/$(1).log | tail -15; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(DFT_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -q "^$(5) PASS" $(DFT_DIR)/$(1).log
endef

# $(call netlist_run_bad,RUN,BENCH,SOURCES,PLUSARGS,WORD): runs the bench on a bad input and needs it to fail with
# its own "WORD FAIL" line, so that a run that breaks for another reason does not count.
define netlist_run_bad
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(3) > $(DFT_DIR)/$(1).f
	@start=$$(date +%s); \
	$(call simulate,$(CELL_MODELS) $(DFT_DIR)/$(1).f $(4),$(2),$(DFT_DIR)/$(1).log); status=$$?; \
	grep -v "bits checked, 0 wrong" $(DFT_DIR)/$(1).log | tail -8; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(DFT_DIR)/$(1).log"; \
	if test $$status -eq 0; then echo "$(1): the check passed on a bad input"; exit 1; fi; \
	grep -q "$(5) FAIL" $(DFT_DIR)/$(1).log || { echo "$(1): the run failed before the check"; exit 1; }
endef

# SCAN SHIFT
# Every chain is flushed at the 10 ns shift clock with scan_en high. Each chain's length and inversion come from the
# stitcher's report; the top's chains 0 to 31 are the partition's chains, 4k+c for chain c of u_part<k>. The spare
# flops (spare_*) are added after the stitch with scan input, scan enable and clock tied low, so they are on no chain
# and the flush does not test them.
SCAN_BENCH = tests/scan/scan_flush.sv
SCAN_SCRIPT = scripts/scan_plusargs.py

scan-check: scan-check-dpc_part scan-check-thrasher_dpc

scan-check-dpc_part: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST) $(PART_CHAIN_REPORT))
	$(PYTHON) $(SCAN_SCRIPT) --part-report $(PART_CHAIN_REPORT) -o $(DFT_DIR)/scan_dpc_part.plusargs
	$(call netlist_run,scan_dpc_part,dpc_part_scan_tb,$(PART_TEST_NETLIST) $(SCAN_BENCH) \
	    tests/scan/dpc_part_scan_tb.sv,$(DFT_DIR)/scan_dpc_part.plusargs,SCAN)

scan-check-thrasher_dpc: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST) $(PART_CHAIN_REPORT) $(TOP_CHAIN_REPORT))
	$(PYTHON) $(SCAN_SCRIPT) --part-report $(PART_CHAIN_REPORT) --top-report $(TOP_CHAIN_REPORT) \
	    -o $(DFT_DIR)/scan_thrasher_dpc.plusargs
	$(call netlist_run,scan_thrasher_dpc,thrasher_dpc_scan_tb,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST) $(SCAN_BENCH) \
	    tests/scan/thrasher_dpc_scan_tb.sv,$(DFT_DIR)/scan_thrasher_dpc.plusargs,SCAN)

# Bad inputs: a partition chain and the top's core_clk chain each with one register left out, and a partition chain
# expected one register longer than it is.
SCAN_BROKEN_PART_CHAIN ?= 2
SCAN_BROKEN_TOP_CHAIN ?= 32
SCAN_LONGER_CHAIN ?= 1

scan-check-self-test: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST) $(PART_CHAIN_REPORT) $(TOP_CHAIN_REPORT))
	@mkdir -p $(DFT_DIR)/bad
	$(PYTHON) $(SCAN_SCRIPT) --part-report $(PART_CHAIN_REPORT) -o $(DFT_DIR)/scan_dpc_part.plusargs
	$(PYTHON) scripts/scan_break_chain.py --netlist $(PART_TEST_NETLIST) --report $(PART_CHAIN_REPORT) \
	    --chain $(SCAN_BROKEN_PART_CHAIN) -o $(DFT_DIR)/bad/dpc_part_broken_chain.v
	$(call netlist_run_bad,scan_dpc_part_broken_chain,dpc_part_scan_tb,$(DFT_DIR)/bad/dpc_part_broken_chain.v \
	    $(SCAN_BENCH) tests/scan/dpc_part_scan_tb.sv,$(DFT_DIR)/scan_dpc_part.plusargs,SCAN)
	$(PYTHON) $(SCAN_SCRIPT) --part-report $(PART_CHAIN_REPORT) --offset $(SCAN_LONGER_CHAIN)=1 \
	    -o $(DFT_DIR)/bad/scan_dpc_part_wrong_length.plusargs
	$(call netlist_run_bad,scan_dpc_part_wrong_length,dpc_part_scan_tb,$(PART_TEST_NETLIST) $(SCAN_BENCH) \
	    tests/scan/dpc_part_scan_tb.sv,$(DFT_DIR)/bad/scan_dpc_part_wrong_length.plusargs,SCAN)
	$(PYTHON) $(SCAN_SCRIPT) --part-report $(PART_CHAIN_REPORT) --top-report $(TOP_CHAIN_REPORT) \
	    -o $(DFT_DIR)/scan_thrasher_dpc.plusargs
	$(PYTHON) scripts/scan_break_chain.py --netlist $(TOP_TEST_NETLIST) --report $(TOP_CHAIN_REPORT) \
	    --chain $(SCAN_BROKEN_TOP_CHAIN) -o $(DFT_DIR)/bad/thrasher_dpc_broken_chain.v
	$(call netlist_run_bad,scan_thrasher_dpc_broken_chain,thrasher_dpc_scan_tb,$(PART_TEST_NETLIST) \
	    $(DFT_DIR)/bad/thrasher_dpc_broken_chain.v $(SCAN_BENCH) tests/scan/thrasher_dpc_scan_tb.sv, \
	    $(DFT_DIR)/scan_thrasher_dpc.plusargs,SCAN)

# RESET
# From unknown values, both levels get their reset for the specification's minimum length with clocks running and
# inputs idle. The benches list the outputs that must then be known. A spare flop is not reset and never clocks, so it
# stays unknown; nothing reads its output, so no listed output depends on it.
# The benches take the grade's core_clk period, and PERIOD_NS can name another.
PERIOD_NS ?= $(GRADE_PERIOD_NS)
RESET_PLUSARGS = $(DFT_DIR)/reset_period.plusargs

reset-check: reset-check-dpc_part reset-check-thrasher_dpc

reset-check-dpc_part: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST))
	@mkdir -p $(DFT_DIR)
	@echo "+period_ns=$(PERIOD_NS)" > $(RESET_PLUSARGS)
	$(call netlist_run,reset_dpc_part,dpc_part_reset_tb,$(PART_TEST_NETLIST) tests/reset/dpc_part_reset_tb.sv, \
	    $(RESET_PLUSARGS),RESET)

reset-check-thrasher_dpc: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST))
	@mkdir -p $(DFT_DIR)
	@echo "+period_ns=$(PERIOD_NS)" > $(RESET_PLUSARGS)
	$(call netlist_run,reset_thrasher_dpc,thrasher_dpc_reset_tb,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST) \
	    tests/reset/thrasher_dpc_reset_tb.sv,$(RESET_PLUSARGS),RESET)

# Bad inputs: one control register at each level loses its reset. In the partition it is a bit of the rollback FIFO
# count (idle and rb_valid follow it), at the top the invalidate busy flag (inv_ready follows it).
RESET_PART_REGISTER ?= u_rb_fifo.count[0]
RESET_PART_RESET_REGISTER ?= rst_q
RESET_TOP_REGISTER ?= u_inv_bcast.busy
RESET_TOP_RESET_REGISTER ?= u_reset.local_rst_n

reset-check-self-test: $(CELL_MODELS)
	$(call need_files,$(PART_TEST_NETLIST) $(TOP_TEST_NETLIST))
	@mkdir -p $(DFT_DIR)/bad
	$(PYTHON) scripts/reset_remove.py --netlist $(PART_TEST_NETLIST) --register '$(RESET_PART_REGISTER)' \
	    --reset-register $(RESET_PART_RESET_REGISTER) -o $(DFT_DIR)/bad/dpc_part_no_reset.v
	$(call netlist_run_bad,reset_dpc_part_no_reset,dpc_part_reset_tb,$(DFT_DIR)/bad/dpc_part_no_reset.v \
	    tests/reset/dpc_part_reset_tb.sv,,RESET)
	$(PYTHON) scripts/reset_remove.py --netlist $(TOP_TEST_NETLIST) --register '$(RESET_TOP_REGISTER)' \
	    --reset-register $(RESET_TOP_RESET_REGISTER) -o $(DFT_DIR)/bad/thrasher_dpc_no_reset.v
	$(call netlist_run_bad,reset_thrasher_dpc_no_reset,thrasher_dpc_reset_tb,$(PART_TEST_NETLIST) \
	    $(DFT_DIR)/bad/thrasher_dpc_no_reset.v tests/reset/thrasher_dpc_reset_tb.sv,,RESET)

# MEMORY BIST WITH STUCK CELLS
# The bench's mbist_fault run plants stuck cells in the 16 register file models through tb/dpc_sram_fault.sv. That
# file binds into the macro models, which the sign-off bench may not reach into, so the run is the project's own, on
# the RTL with the register files' simulation models. The self-test runs it on a copy of the BIST whose fail flag is
# never set, and needs the bench's own BENCH FAIL line (the bench ends with exit status 0 either way).
BIST_FAULT_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/thrasher_dpc.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))') tb/dpc_sram_fault.sv
BIST_FAULT_BAD_RTL = $(DFT_DIR)/bad/dpc_mbist_never_fails.sv

.PHONY: bist-fault bist-fault-self-test

bist-fault: $(CELL_MODELS)
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' +test=mbist_fault +period_ns=$(PERIOD_NS) > $(DFT_DIR)/bist_fault.plusargs
	$(call netlist_run,bist_fault,dpc_tb,$(BIST_FAULT_SOURCES),$(DFT_DIR)/bist_fault.plusargs,BENCH)

bist-fault-self-test: $(CELL_MODELS)
	@mkdir -p $(DFT_DIR)/bad
	@echo "+test=mbist_fault" > $(DFT_DIR)/bist_fault.plusargs
	sed 's/bist_fail <= 1.b1;/bist_fail <= 1'"'"'b0;/' rtl/part/dpc_mbist.sv > $(BIST_FAULT_BAD_RTL)
	@! cmp -s rtl/part/dpc_mbist.sv $(BIST_FAULT_BAD_RTL) || { echo "the BIST copy was not changed"; exit 1; }
	@printf '%s\n' $(subst rtl/part/dpc_mbist.sv,$(BIST_FAULT_BAD_RTL),$(BIST_FAULT_SOURCES)) \
	    > $(DFT_DIR)/bist_fault_never_fails.f
	@$(call simulate,$(CELL_MODELS) $(DFT_DIR)/bist_fault_never_fails.f $(DFT_DIR)/bist_fault.plusargs,dpc_tb, \
	    $(DFT_DIR)/bist_fault_never_fails.log); status=$$?; \
	grep -v "^FIGURE" $(DFT_DIR)/bist_fault_never_fails.log | tail -8; \
	echo "bist_fault_never_fails: exit $$status, log $(DFT_DIR)/bist_fault_never_fails.log"; \
	if grep -q "^BENCH PASS" $(DFT_DIR)/bist_fault_never_fails.log; then \
	    echo "bist_fault_never_fails: the check passed on a bad input"; exit 1; fi; \
	grep -q "^BENCH FAIL" $(DFT_DIR)/bist_fault_never_fails.log || { \
	    echo "bist_fault_never_fails: the run failed before the check"; exit 1; }

# IDLE BIT ON RELEASE 1.3
# The bench's idle run on release 1.3's RTL, which has no idle bit, must fail with its own error lines. It is built
# with the open simulator that the sign-off uses. Everything is compiled without optimization because the bench's
# sequence is one 26 MB C++ file, which alone takes over 20 minutes at -O1.
IDLE_OLD_COMMIT ?= 784d44e
IDLE_OLD_DIR = $(BUILD)/idle_old_rtl
IDLE_OLD_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/thrasher_dpc.json"))["files"]))')
IDLE_OLD_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/thrasher_dpc.json"))["bench"]["files"]))')
VERILATOR ?= verilator

.PHONY: idle-bench-old-rtl

idle-bench-old-rtl:
	@rm -rf $(IDLE_OLD_DIR)
	@mkdir -p $(IDLE_OLD_DIR)
	git archive $(IDLE_OLD_COMMIT) rtl | tar -x -C $(IDLE_OLD_DIR)
	@! cmp -s rtl/top/dpc_core_regs.sv $(IDLE_OLD_DIR)/rtl/top/dpc_core_regs.sv || { \
	    echo "idle-bench-old-rtl: $(IDLE_OLD_COMMIT)'s RTL equals the current RTL"; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --Mdir $(IDLE_OLD_DIR)/obj --top-module dpc_tb -o bench --output-split-cfuncs 1000 -j 4 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    $(addprefix $(IDLE_OLD_DIR)/,rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv $(IDLE_OLD_RTL)) \
	    $(IDLE_OLD_BENCH) > $(IDLE_OLD_DIR)/build.log 2>&1 || { tail -20 $(IDLE_OLD_DIR)/build.log; exit 1; }
	@$(IDLE_OLD_DIR)/obj/bench +test=idle +period_ns=1.111 > $(IDLE_OLD_DIR)/idle.log 2>&1; \
	grep -m 6 "^ERROR" $(IDLE_OLD_DIR)/idle.log; grep "^idle bit reads" $(IDLE_OLD_DIR)/idle.log; \
	echo "idle-bench-old-rtl: log $(IDLE_OLD_DIR)/idle.log"; \
	if grep -q "^BENCH PASS" $(IDLE_OLD_DIR)/idle.log; then \
	    echo "idle-bench-old-rtl: the bench passed on $(IDLE_OLD_COMMIT)'s RTL"; exit 1; fi; \
	grep -q "^BENCH FAIL" $(IDLE_OLD_DIR)/idle.log && grep -q "^ERROR.*gave idle 0, expected 1" $(IDLE_OLD_DIR)/idle.log || { \
	    echo "idle-bench-old-rtl: the run failed before the idle checks"; exit 1; }; \
	echo "idle-bench-old-rtl: the bench fails on $(IDLE_OLD_COMMIT)'s RTL, as it must"

# RESET LENGTHS AT BOTH GRADES
# The bench's runs that drive resets, at both core_clk periods, with a probe that measures every reset against the
# specification's minimum from the periods that it measures. mbist_fault needs the stuck cells of dpc_sram_fault.sv.
# The RTL is run with the register file and clock gate models alone, because the kit's cell models set a time
# precision of 10 ps, which turns 1.111 ns into 1.110 ns.
RESET_LENGTH_DIR = $(BUILD)/reset_length
RESET_LENGTH_PERIODS ?= 1.111 1.0
RESET_LENGTH_TESTS ?= reset idle mbist mbist_fault
RESET_LENGTH_PROBE = tests/reset/reset_length_probe.sv
RESET_LENGTH_MODELS = rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv
RESET_LENGTH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/thrasher_dpc.json"))["files"]))')
RESET_LENGTH_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/thrasher_dpc.json"))["bench"]["files"]))')

.PHONY: reset-length bench-old-period

reset-length:
	@mkdir -p $(RESET_LENGTH_DIR)
	@printf '%s\n' $(RESET_LENGTH_MODELS) $(RESET_LENGTH_RTL) $(RESET_LENGTH_BENCH) tb/dpc_sram_fault.sv \
	    $(RESET_LENGTH_PROBE) > $(RESET_LENGTH_DIR)/sources.f
	@status=0; for period in $(RESET_LENGTH_PERIODS); do for test in $(RESET_LENGTH_TESTS); do \
	    run=$(RESET_LENGTH_DIR)/$${test}_$${period}; \
	    printf '+test=%s\n+period_ns=%s\n' $$test $$period > $$run.plusargs; \
	    $(call simulate,$(RESET_LENGTH_DIR)/sources.f $$run.plusargs,dpc_tb,$$run.log); code=$$?; \
	    echo "$$test at $$period ns: exit $$code, $$(grep -h '^BENCH\|^RESET LENGTH' $$run.log | tr '\n' ' ')"; \
	    grep -h "^reset lengths" $$run.log; \
	    test $$code -eq 0 && grep -q "^BENCH PASS" $$run.log && grep -q "^RESET LENGTH PASS" $$run.log || status=1; \
	done; done; \
	echo "reset-length: logs in $(RESET_LENGTH_DIR)"; exit $$status

# RESET LENGTHS OF RELEASE 1.4'S BENCH AT 1 GHZ
# Release 1.4's bench fixed the core reset at 40 cycles, the minimum at 900 MHz. Its reset run at 1.0 ns must fail
# the probe of reset-length with its own error lines, since the minimum there is 44 cycles.
PERIOD_OLD_COMMIT ?= 88410b1
PERIOD_OLD_DIR = $(BUILD)/bench_old_period

bench-old-period:
	@rm -rf $(PERIOD_OLD_DIR)
	@mkdir -p $(PERIOD_OLD_DIR)
	git archive $(PERIOD_OLD_COMMIT) tb | tar -x -C $(PERIOD_OLD_DIR)
	@! cmp -s tb/dpc_tb.sv $(PERIOD_OLD_DIR)/tb/dpc_tb.sv || { \
	    echo "bench-old-period: $(PERIOD_OLD_COMMIT)'s bench equals the current bench"; exit 1; }
	@printf '%s\n' $(RESET_LENGTH_MODELS) $(RESET_LENGTH_RTL) $(addprefix $(PERIOD_OLD_DIR)/,$(RESET_LENGTH_BENCH)) \
	    $(RESET_LENGTH_PROBE) > $(PERIOD_OLD_DIR)/sources.f
	@printf '+test=reset\n+period_ns=1.0\n' > $(PERIOD_OLD_DIR)/reset.plusargs
	@$(call simulate,$(PERIOD_OLD_DIR)/sources.f $(PERIOD_OLD_DIR)/reset.plusargs,dpc_tb,$(PERIOD_OLD_DIR)/reset.log); \
	grep -m 3 "^ERROR core reset" $(PERIOD_OLD_DIR)/reset.log; grep -h "^reset lengths\|^BENCH" $(PERIOD_OLD_DIR)/reset.log; \
	echo "bench-old-period: log $(PERIOD_OLD_DIR)/reset.log"; \
	if grep -q "^RESET LENGTH PASS" $(PERIOD_OLD_DIR)/reset.log; then \
	    echo "bench-old-period: $(PERIOD_OLD_COMMIT)'s bench kept the minimum at 1.0 ns"; exit 1; fi; \
	grep -q "^RESET LENGTH FAIL" $(PERIOD_OLD_DIR)/reset.log \
	    && grep -q "^ERROR core reset of 40 cycles .*below the minimum of 44" $(PERIOD_OLD_DIR)/reset.log || { \
	    echo "bench-old-period: the run failed before the reset lengths were judged"; exit 1; }; \
	echo "bench-old-period: $(PERIOD_OLD_COMMIT)'s bench resets the core for 40 cycles at 1.0 ns, below the minimum of 44, as it must"
