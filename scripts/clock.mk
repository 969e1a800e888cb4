# CLOCK BALANCE
# core_clk's insertion delay and skew at both levels, on the final netlists linked flat as in flat timing, one func
# session at SS and one at FF. %CORNER% in a SPEF name stands for the session's corner, so the sign-off's SPEFs can
# be named (CLOCK_TOP_SPEF=build/signoff/thrasher_dpc/parasitics/%CORNER%.spef).
CLOCK_DIR ?= $(CHECKS_DIR)/clock_balance
CLOCK_CORNERS = SS FF
CLOCK_TOP_NETLIST ?= $(BUILD)/thrasher_dpc/final.v
CLOCK_PART_NETLIST ?= $(BUILD)/dpc_part/final.v
CLOCK_TOP_SPEF ?= $(FLAT_TOP_SPEF)
CLOCK_PART_SPEF ?= $(FLAT_PART_SPEF)
CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=$(CLOCK_TOP_NETLIST) FLAT_PART_NETLIST=$(CLOCK_PART_NETLIST) \
	FLAT_MACRO_LIB=$(REGISTER_FILE_LIB) FLAT_SDC=$(TOP_SDC) FLAT_PART_INSTANCES="$(PART_INSTANCES)"

# $(call clock_session,CORNER,OUT,EXTRA_ENVIRONMENT)
clock_session = { $(CLOCK_ENV) FLAT_TOP_SPEF=$(subst %CORNER%,$(1),$(CLOCK_TOP_SPEF)) \
	FLAT_PART_SPEF=$(subst %CORNER%,$(1),$(CLOCK_PART_SPEF)) SIGNOFF_MODE=func CLOCK_CORNER=$(1) CLOCK_OUT=$(2) $(3) \
	$(CHECKS_TASKSET) $(PNR) scripts/clock_balance.tcl > $(2)/clock_$(1).log 2>&1; }

.PHONY: clock-balance clock-balance-self-test

clock-balance: $(REGISTER_FILE_LIB) scripts/clock_balance.tcl scripts/clock_balance_table.py
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/clock_*.txt $(CLOCK_DIR)/table.txt
	@for corner in $(CLOCK_CORNERS); do \
	    $(call clock_session,$$corner,$(CLOCK_DIR)) || { tail -5 $(CLOCK_DIR)/clock_$$corner.log; exit 1; }; \
	    grep -qx "CLOCK BALANCE DONE $$corner" $(CLOCK_DIR)/clock_$$corner.log \
	        || { echo "clock balance $$corner did not finish"; exit 1; }; \
	done
	$(PYTHON) scripts/clock_balance_table.py --ss $(CLOCK_DIR)/clock_SS.txt --ff $(CLOCK_DIR)/clock_FF.txt \
	    > $(CLOCK_DIR)/table.txt; status=$$?; cat $(CLOCK_DIR)/table.txt; exit $$status

# Bad inputs: a missing SPEF, a partition netlist whose module has another name and a partition register whose clock
# pin is left open, in one SS session each that must stop with its own message. The table must refuse a missing
# corner file and a cut row.
CLOCK_BAD = $(CLOCK_DIR)/bad
CLOCK_OPEN_REGISTER = u_fill.seq_q[9]$$_DFFE_PP_

clock-balance-self-test: $(REGISTER_FILE_LIB) scripts/clock_balance.tcl scripts/clock_balance_table.py
	@mkdir -p $(CLOCK_BAD)
	@! $(call clock_session,SS,$(CLOCK_BAD),FLAT_PART_SPEF=$(CLOCK_BAD)/absent.spef)
	grep -q "FLAT_PART_SPEF: .*absent.spef is missing" $(CLOCK_BAD)/clock_SS.log
	sed 's/^module dpc_part /module dpc_part_renamed /' $(CLOCK_PART_NETLIST) > $(CLOCK_BAD)/renamed.v
	@! $(call clock_session,SS,$(CLOCK_BAD),FLAT_PART_NETLIST=$(CLOCK_BAD)/renamed.v)
	grep -q "partition instance u_part0 is not linked to a dpc_part netlist" $(CLOCK_BAD)/clock_SS.log
	REGISTER='\$(CLOCK_OPEN_REGISTER) ' awk 'index($$0, ENVIRON["REGISTER"]) && sub(/\.CLK\([^)]*\)/, ".CLK()") \
	    { opened++ } { print } END { exit opened != 1 }' $(CLOCK_PART_NETLIST) > $(CLOCK_BAD)/open_clock.v
	@! $(call clock_session,SS,$(CLOCK_BAD),FLAT_PART_NETLIST=$(CLOCK_BAD)/open_clock.v)
	grep -qF 'clock pin u_part0/$(CLOCK_OPEN_REGISTER)/CLK has no clock arrival (unclocked)' $(CLOCK_BAD)/clock_SS.log
	@! $(PYTHON) scripts/clock_balance_table.py --ss $(CLOCK_BAD)/absent_SS.txt --ff $(CLOCK_BAD)/absent_FF.txt \
	    > $(CLOCK_BAD)/table_absent.log 2>&1
	grep -q "absent_SS.txt is missing" $(CLOCK_BAD)/table_absent.log
	@printf '%s\n' "core_clk clock arrival, func mode, SS corner" \
	    "| group | pins | min | max | mean | skew | clock pin | root | inside | offset |" \
	    "| top | 3541 | 495.2 | 509.9 |" > $(CLOCK_BAD)/cut_SS.txt
	@! $(PYTHON) scripts/clock_balance_table.py --ss $(CLOCK_BAD)/cut_SS.txt --ff $(CLOCK_BAD)/cut_SS.txt \
	    > $(CLOCK_BAD)/table_cut.log 2>&1
	grep -q "cut_SS.txt:3: unparsed line" $(CLOCK_BAD)/table_cut.log
	@echo "clock balance self-test: all three bad sessions and both bad tables failed"
