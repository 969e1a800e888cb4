# PARTITION ABSTRACT AGAINST RELEASE 1.4
# A grade that lays the partition out again must hand the top the same abstract as release 1.4: the outline, every
# pin with its direction, use and shapes, and the obstructions. The candidate is read as it stands and never built
# here, so a grade whose views are not written yet fails.
ABSTRACT_RELEASE_LEF = views/dpc_part/dpc_part.lef
ABSTRACT_REFERENCE ?= $(ABSTRACT_RELEASE_LEF)
ABSTRACT_CANDIDATE ?= $(DPC_PART_VIEWS)/dpc_part.lef
ABSTRACT_TEST_DIR = $(BUILD)/abstract_self_test

# $(call abstract_compare,REFERENCE,CANDIDATE)
abstract_compare = $(PYTHON) scripts/abstract_compare.py --reference $(1) --candidate $(2) --macro dpc_part

.PHONY: abstract-compare abstract-compare-self-test

abstract-compare: scripts/abstract_compare.py
	$(call abstract_compare,$(ABSTRACT_REFERENCE),$(ABSTRACT_CANDIDATE))

# SELF-TEST
# Bad copies of the release abstract are written afresh each run, and each must fail with its own message: a signal
# pin one M4 track (0.048 um) higher, a renamed pin, a site wider, an M6 obstruction gone, a file cut off inside a
# pin, a PORT with a statement the script does not read, another macro's name, an empty file and a missing one.
# $(call abstract_fails,CASE,MESSAGE)
abstract_fails = { ! $(call abstract_compare,$(ABSTRACT_RELEASE_LEF),$(ABSTRACT_TEST_DIR)/$(1).lef) \
	> $(ABSTRACT_TEST_DIR)/$(1).log 2>&1 && grep -q "$(2)" $(ABSTRACT_TEST_DIR)/$(1).log; } \
	|| { echo "abstract self-test: $(1).lef did not fail saying '$(2)'"; cat $(ABSTRACT_TEST_DIR)/$(1).log; exit 1; }

abstract-compare-self-test: scripts/abstract_compare.py
	@rm -rf $(ABSTRACT_TEST_DIR)
	@mkdir -p $(ABSTRACT_TEST_DIR)
	@$(call abstract_compare,$(ABSTRACT_RELEASE_LEF),$(ABSTRACT_RELEASE_LEF)) > $(ABSTRACT_TEST_DIR)/same.log 2>&1 \
	    && grep -q "^ABSTRACT PASS: 552 pins" $(ABSTRACT_TEST_DIR)/same.log \
	    || { echo "abstract self-test: the release abstract did not match itself"; cat $(ABSTRACT_TEST_DIR)/same.log; exit 1; }
	@sed 's/RECT  0 14.208 0.084 14.232 ;/RECT  0 14.256 0.084 14.28 ;/' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/moved.lef
	@$(call abstract_fails,moved,pin cfg_port_en\[0\] layer M4: RECT 0 14.256 0.084 14.28 is in the candidate only)
	@sed 's/ bist_mode$$/ bist_mode_renamed/' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/renamed.lef
	@$(call abstract_fails,renamed,pin bist_mode is missing from the candidate)
	@sed 's/^  SIZE 112.752 BY 57.24 ;/  SIZE 112.806 BY 57.24 ;/' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/resized.lef
	@$(call abstract_fails,resized,SIZE differs: reference 112.752 BY 57.24.*candidate 112.806 BY 57.24)
	@sed '/^ *RECT  0.000 1.349 0.980 1.837 ;/d' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/obstruction.lef
	@$(call abstract_fails,obstruction,OBS layer M6: RECT 0 1.349 0.98 1.837 is in the reference only)
	@head -n 2000 $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/truncated.lef
	@$(call abstract_fails,truncated,the file ends inside MACRO dpc_part PIN)
	@sed '0,/^    PORT$$/s//    PORT\n      CLASS CORE ;/' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/unparsed.lef
	@$(call abstract_fails,unparsed,unparsed statement CLASS in MACRO dpc_part PIN bist_done PORT)
	@sed 's/^\(MACRO\|END\) dpc_part$$/\1 dpc_other/' $(ABSTRACT_RELEASE_LEF) > $(ABSTRACT_TEST_DIR)/other.lef
	@$(call abstract_fails,other,other.lef has no MACRO dpc_part)
	@: > $(ABSTRACT_TEST_DIR)/empty.lef
	@$(call abstract_fails,empty,empty.lef is empty)
	@$(call abstract_fails,absent,absent.lef is missing)
	@echo "abstract self-test: release 1.4's abstract matched itself, all nine bad copies failed"
