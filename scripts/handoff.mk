# HAND-OFF
# The views and notes that go to chip integration, for the top and the partition, copied into HANDOFF_DIR with a
# manifest. The layout's and the sign-off's files are inputs here, never targets, so that a hand-off never starts the
# layout flow or the sign-off: a missing one stops it. This file follows the flow's includes, whose variables it uses.
$(if $(TOP_COMMON),,$(error scripts/handoff.mk must be included after flow/thrasher_dpc.mk))

HANDOFF_DIR ?= $(BUILD)/handoff
TOP_VIEWS_DIR ?= $(TOP_DIR)/views
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift bist
HANDOFF_CASES = tests/cases/handoff
HANDOFF_BAD ?= $(BUILD)/handoff_self_test

.PHONY: handoff handoff-views handoff-self-test handoff-inputs-changed
handoff-inputs-changed:

# TOP VIEWS
# Written like the partition's, one session a view, from constraints without the port driver. The routed database is
# hashed into the stamp with the scripts and views it is read with, so a view is written again when one of them
# changes.
TOP_VIEWS = $(addprefix $(TOP_VIEWS_DIR)/,thrasher_dpc.lef thrasher_dpc_SS.lib thrasher_dpc_FF.lib)
TOP_VIEWS_IN = $(TOP_COMMON) flow/common/abstract.tcl flow/thrasher_dpc/views.tcl $(TOP_LAST_ODB)

$(TOP_VIEWS_DIR)/stamps/views.sha256: handoff-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(TOP_VIEWS_IN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call top_view_run,VIEW)
define top_view_run
	$(if $(PNR),,$(error PNR, the router's command for a script, is not set))
	@mkdir -p $(TOP_VIEWS_DIR)/logs
	$(TOP_ENV) FLOW_VIEWS=$(TOP_VIEWS_DIR) FLOW_VIEW=$(1) $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
	    $(PNR) flow/thrasher_dpc/views.tcl > $(TOP_VIEWS_DIR)/logs/views_$(1).log 2>&1 \
	    || { tail -30 $(TOP_VIEWS_DIR)/logs/views_$(1).log; exit 1; }
endef

$(TOP_VIEWS_DIR)/thrasher_dpc.lef: $(TOP_VIEWS_DIR)/stamps/views.sha256
	$(call top_view_run,LEF)

$(TOP_VIEWS_DIR)/thrasher_dpc_%.lib: $(TOP_VIEWS_DIR)/stamps/views.sha256
	$(call top_view_run,$*)

handoff-views: $(TOP_VIEWS)

# COMMITTED VIEWS
# The abstracts and the slow and fast timing views of both levels are committed in views/, where each level's
# sign-off ([[rebuilt]]) holds them against the ones just built. make views-commit copies the built ones there.
COMMITTED_VIEWS = views
.PHONY: views-commit
# Each grade's go in folders named like its configurations (views/dpc_part_1g for GRADE=1g).
views-commit: $(TOP_VIEWS) dpc_part-views
	@mkdir -p $(COMMITTED_VIEWS)/$(PART_NAME) $(COMMITTED_VIEWS)/$(TOP_NAME)
	cp $(addprefix $(DPC_PART_VIEWS)/,dpc_part.lef dpc_part_SS.lib dpc_part_FF.lib) $(COMMITTED_VIEWS)/$(PART_NAME)/
	cp $(TOP_VIEWS) $(COMMITTED_VIEWS)/$(TOP_NAME)/

# SCAN DESCRIPTIONS
# Chains are traced through the final netlists and held against the stitcher's reports. The top's own chains,
# reordered by clock leaf after the tree, are held against the reorder's report, whose order must be the
# netlist's. The shift mode's held ports come from the sign-off's written constraints, and the other modes' held
# ports and registers are listed with them.
HANDOFF_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(REGISTER_FILE).lef)
HANDOFF_PART_CHAINS ?= $(DPC_PART_DIR)/reports/scan_chains.txt
HANDOFF_TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.txt
HANDOFF_TOP_REORDER ?= $(TOP_DIR)/reports/4_cts_scan_chains.txt

# $(call signoff_name,LEVEL): the level's sign-off configuration at this grade (dpc_part_1g at 1g)
signoff_name = $(1)$(GRADE_SUFFIX)
# $(call mode_sdc,LEVEL,MODE): the sign-off's written constraints of one mode, at the slow corner
mode_sdc = $(HANDOFF_SIGNOFF_DIR)/$(call signoff_name,$(1))/timing/$(2)/SS/effective.sdc
# $(call scan_modes,LEVEL): the modes other than shift, for the description's list of held ports and registers
scan_modes = $(foreach mode,$(filter-out shift,$(HANDOFF_MODES)),--mode-sdc $(mode)=$(call mode_sdc,$(1),$(mode)))

# HAND-OFF FOLDER
# Every level gets its GDS, abstract, slow and fast timing views, final netlist, the sign-off's parasitics of each
# corner and constraints of each mode, and its scan description; the top also its bumps and feed points, the
# partition its feed points. The constraints are the sign-off's written copy of each mode at the slow corner, so the
# port delays there count from the slow corner's mean clock arrival.
# $(call handoff_level,LEVEL,LAYOUT_DIR,VIEWS_DIR,VIEWS_STAMP)
handoff_level = --copy $(1)/$(1).gds=$(2)/final.gds --copy $(1)/$(1).v=$(2)/final.v \
	--copy $(1)/$(1).lef=$(3)/$(1).lef --copy $(1)/$(1)_SS.lib=$(3)/$(1)_SS.lib \
	--copy $(1)/$(1)_FF.lib=$(3)/$(1)_FF.lib \
	$(foreach corner,$(HANDOFF_CORNERS),--from-signoff \
	    $(1)/$(1)_$(corner).spef=$(call signoff_name,$(1)):parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),--from-signoff \
	    $(1)/$(1).$(mode).sdc=$(call signoff_name,$(1)):timing/$(mode)/SS/effective.sdc) \
	--written $(1)/$(1).scan.txt=scripts/scan_description.py --judged $(call signoff_name,$(1))=$(2)/final.def \
	--stamp $(2)/final.gds=$(2)/stamps/gds.sha256 --stamp $(2)/final.v=$(2)/stamps/final.sha256 \
	--stamp $(3)/$(1).lef=$(4) --stamp $(3)/$(1)_SS.lib=$(4) --stamp $(3)/$(1)_FF.lib=$(4)

handoff: $(TOP_VIEWS) handoff-self-test
	$(if $(strip $(HANDOFF_DIR)),,$(error HANDOFF_DIR is empty))
	rm -rf $(HANDOFF_DIR)/thrasher_dpc $(HANDOFF_DIR)/dpc_part
	@mkdir -p $(HANDOFF_DIR)/thrasher_dpc $(HANDOFF_DIR)/dpc_part
	$(PYTHON) scripts/scan_description.py --netlist $(DPC_PART_DIR)/final.v --top dpc_part \
	    --chains $(HANDOFF_PART_CHAINS) --lef $(HANDOFF_LEFS) --shift-sdc $(call mode_sdc,dpc_part,shift) \
	    $(call scan_modes,dpc_part) -o $(HANDOFF_DIR)/dpc_part/dpc_part.scan.txt
	$(PYTHON) scripts/scan_description.py --netlist $(TOP_DIR)/final.v --top thrasher_dpc \
	    --chains $(HANDOFF_TOP_CHAINS) --reorder $(HANDOFF_TOP_REORDER) --part dpc_part \
	    --part-netlist $(DPC_PART_DIR)/final.v \
	    --part-chains $(HANDOFF_PART_CHAINS) --lef $(HANDOFF_LEFS) --shift-sdc $(call mode_sdc,thrasher_dpc,shift) \
	    $(call scan_modes,thrasher_dpc) -o $(HANDOFF_DIR)/thrasher_dpc/thrasher_dpc.scan.txt
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --design thrasher_dpc \
	    --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
	    $(call handoff_level,thrasher_dpc,$(TOP_DIR),$(TOP_VIEWS_DIR),$(TOP_VIEWS_DIR)/stamps/views.sha256) \
	    $(call handoff_level,dpc_part,$(DPC_PART_DIR),$(DPC_PART_VIEWS),$(DPC_PART_DIR)/stamps/views.sha256) \
	    --copy thrasher_dpc/thrasher_dpc.bumps.txt=$(TOP_DIR)/reports/bumps.txt \
	    --stamp $(TOP_DIR)/reports/bumps.txt=$(TOP_DIR)/stamps/power.sha256 \
	    --copy thrasher_dpc/thrasher_dpc.sources.toml=signoff/thrasher_dpc.sources.toml \
	    --copy dpc_part/dpc_part.sources.toml=signoff/dpc_part.sources.toml

# SELF-TEST
# Small netlists, chain reports and views in tests/cases/handoff. The good ones must pass, a partition with a spare
# group among them, whose flop must be listed as a spare at the top. Each bad one must fail with its own message: a
# scan cell on no chain that is no spare, a chain report that names a cell the netlist lacks, a chain whose scan
# output is not reached (at the partition and through it at the top), a report that marks a chain's inversion
# wrongly, shift constraints that leave scan enable free, a reorder report out of the netlist's order, a missing
# input, a missing sign-off report, an abstract without supply pins, a fast view no faster than the slow one, a feed
# point under no bump, and a layout that its sign-off did not read.
HANDOFF_SCAN_CASE = $(PYTHON) scripts/scan_description.py --lef $(HANDOFF_CASES)/cells.lef \
	-o $(HANDOFF_BAD)/scan.txt
HANDOFF_PART_CASE = --netlist $(HANDOFF_CASES)/part.v --top tiny_part
HANDOFF_TOP_CASE = --netlist $(HANDOFF_CASES)/top.v --top tiny_top --part tiny_part \
	--part-chains $(HANDOFF_CASES)/part_chains.txt
HANDOFF_TOP_CHAIN_LINE = chain 1 scan_in scan_in[1] scan_out scan_out[1] clock clk edge rise length 3 inverting 1 \
	buffers 3 inverters 2 through u_part0 chain 1
HANDOFF_MANIFEST_CASES = $(HANDOFF_CASES)/manifest
HANDOFF_MANIFEST_CASE = $(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_BAD)/out --design tiny \
	--signoff-dir $(HANDOFF_MANIFEST_CASES)/signoff

comma := ,

# $(call handoff_fails,LOG,MESSAGE,COMMAND): the command must fail and say MESSAGE
handoff_fails = { ! $(3) > $(HANDOFF_BAD)/$(1) 2>&1 && grep -qF '$(2)' $(HANDOFF_BAD)/$(1) \
	&& echo "  failed as it should: $$(tail -1 $(HANDOFF_BAD)/$(1))"; } \
	|| { echo "handoff self-test $(1): no failure saying '$(2)'"; cat $(HANDOFF_BAD)/$(1); exit 1; }

handoff-self-test:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@$(HANDOFF_SCAN_CASE) $(HANDOFF_PART_CASE) --chains $(HANDOFF_CASES)/part_chains.txt \
	    --shift-sdc $(HANDOFF_CASES)/shift.sdc > $(HANDOFF_BAD)/scan_part_good.log 2>&1 \
	    || { cat $(HANDOFF_BAD)/scan_part_good.log; exit 1; }
	@$(HANDOFF_SCAN_CASE) $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part.v \
	    --chains $(HANDOFF_CASES)/top_chains.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc \
	    --mode-sdc func=$(HANDOFF_CASES)/func.sdc > $(HANDOFF_BAD)/scan_top_good.log 2>&1 \
	    || { cat $(HANDOFF_BAD)/scan_top_good.log; exit 1; }
	@grep -qxF '$(HANDOFF_TOP_CHAIN_LINE)' $(HANDOFF_BAD)/scan.txt \
	    && grep -qxF '  2 u_part0/u_b.g1$$_DFF_P_ 1' $(HANDOFF_BAD)/scan.txt \
	    && grep -qxF 'mode func hold pin u_c.t0$$_DFF_P_/QN 1 register u_c.t0$$_DFF_P_ state 0' $(HANDOFF_BAD)/scan.txt \
	    || { echo "handoff self-test: the top's scan description lacks the expected lines"; exit 1; }
	@$(HANDOFF_SCAN_CASE) $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part_spare.v \
	    --chains $(HANDOFF_CASES)/top_chains.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc \
	    > $(HANDOFF_BAD)/scan_spare_good.log 2>&1 || { cat $(HANDOFF_BAD)/scan_spare_good.log; exit 1; }
	@grep -qxF 'spare u_part0/spare_g0_flop SDFHx1_ASAP7_75t_L' $(HANDOFF_BAD)/scan.txt \
	    || { echo "handoff self-test: the scan description does not list the partition's spare flop"; exit 1; }
	@$(call handoff_fails,scan_loose.log,1 scan cells are on no chain$(comma) u_a.f2$$_DFF_P_ among them, \
	    $(HANDOFF_SCAN_CASE) --netlist $(HANDOFF_CASES)/part_loose.v --top tiny_part \
	    --chains $(HANDOFF_CASES)/part_chains.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(call handoff_fails,scan_stranger.log,names u_a.f9$$_DFF_P_$(comma) which the netlist lacks,$(HANDOFF_SCAN_CASE) \
	    $(HANDOFF_PART_CASE) --chains $(HANDOFF_CASES)/part_chains_stranger.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(call handoff_fails,scan_open.log,scan_out[0] is not reached,$(HANDOFF_SCAN_CASE) \
	    --netlist $(HANDOFF_CASES)/part_open.v --top tiny_part --chains $(HANDOFF_CASES)/part_chains.txt \
	    --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(call handoff_fails,scan_open_top.log,tiny_part chain 0: scan_out[0] is not reached,$(HANDOFF_SCAN_CASE) \
	    $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part_open.v --chains $(HANDOFF_CASES)/top_chains.txt \
	    --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(call handoff_fails,scan_inverting.log,chain 2 is marked inverting 0$(comma) the netlist gives 1, \
	    $(HANDOFF_SCAN_CASE) $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part.v \
	    --chains $(HANDOFF_CASES)/top_chains_inverting.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(HANDOFF_SCAN_CASE) $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part.v \
	    --chains $(HANDOFF_CASES)/top_chains.txt --reorder $(HANDOFF_CASES)/top_reorder.txt \
	    --shift-sdc $(HANDOFF_CASES)/shift.sdc > $(HANDOFF_BAD)/scan_reorder_good.log 2>&1 \
	    || { cat $(HANDOFF_BAD)/scan_reorder_good.log; exit 1; }
	@$(call handoff_fails,scan_reorder.log,chain 2 differs from the netlist,$(HANDOFF_SCAN_CASE) \
	    $(HANDOFF_TOP_CASE) --part-netlist $(HANDOFF_CASES)/part.v --chains $(HANDOFF_CASES)/top_chains.txt \
	    --reorder $(HANDOFF_CASES)/top_reorder_swapped.txt --shift-sdc $(HANDOFF_CASES)/shift.sdc)
	@$(call handoff_fails,scan_no_enable.log,shift does not hold scan_en,$(HANDOFF_SCAN_CASE) $(HANDOFF_PART_CASE) \
	    --chains $(HANDOFF_CASES)/part_chains.txt --shift-sdc $(HANDOFF_CASES)/shift_without_enable.sdc)
	@$(HANDOFF_MANIFEST_CASE) --copy tiny/tiny.def=$(HANDOFF_MANIFEST_CASES)/tiny.def \
	    --copy tiny/tiny.lef=$(HANDOFF_MANIFEST_CASES)/tiny.lef \
	    --copy tiny/tiny_SS.lib=$(HANDOFF_MANIFEST_CASES)/tiny_SS.lib \
	    --copy tiny/tiny_FF.lib=$(HANDOFF_MANIFEST_CASES)/tiny_FF.lib \
	    --copy tiny/tiny.bumps.txt=$(HANDOFF_MANIFEST_CASES)/bumps.txt \
	    --copy tiny/tiny.sources.toml=$(HANDOFF_MANIFEST_CASES)/sources.toml \
	    --from-signoff tiny/tiny_SS.spef=tiny:parasitics/SS.spef \
	    --from-signoff tiny/tiny.shift.sdc=tiny:timing/shift/SS/effective.sdc \
	    --judged tiny=$(HANDOFF_MANIFEST_CASES)/tiny.def > $(HANDOFF_BAD)/manifest_good.log 2>&1 \
	    || { cat $(HANDOFF_BAD)/manifest_good.log; exit 1; }
	@grep -q "^tiny/tiny_SS.spef  .*verdict PASS" $(HANDOFF_BAD)/out/MANIFEST.txt \
	    || { echo "handoff self-test: the manifest gives no sign-off run for the parasitics"; exit 1; }
	@$(call handoff_fails,manifest_missing.log,absent.def is missing,$(HANDOFF_MANIFEST_CASE) \
	    --copy tiny/tiny.def=$(HANDOFF_MANIFEST_CASES)/absent.def)
	@$(call handoff_fails,manifest_no_report.log,signoff/absent/report.json is missing,$(HANDOFF_MANIFEST_CASE) \
	    --from-signoff tiny/tiny_SS.spef=absent:parasitics/SS.spef)
	@$(call handoff_fails,manifest_no_spef.log,parasitics/TT.spef is missing,$(HANDOFF_MANIFEST_CASE) \
	    --from-signoff tiny/tiny_TT.spef=tiny:parasitics/TT.spef)
	@$(call handoff_fails,manifest_no_supply.log,has no supply pin,$(HANDOFF_MANIFEST_CASE) \
	    --copy tiny/tiny.lef=$(HANDOFF_MANIFEST_CASES)/tiny_nosupply.lef)
	@$(call handoff_fails,manifest_corners.log,are no faster than in,$(HANDOFF_MANIFEST_CASE) \
	    --copy tiny/tiny_SS.lib=$(HANDOFF_MANIFEST_CASES)/tiny_SS.lib \
	    --copy tiny/tiny_FF.lib=$(HANDOFF_MANIFEST_CASES)/tiny_FF_as_SS.lib)
	@$(call handoff_fails,manifest_stray_point.log,lies under no VSS bump,$(HANDOFF_MANIFEST_CASE) \
	    --copy tiny/tiny.bumps.txt=$(HANDOFF_MANIFEST_CASES)/bumps.txt \
	    --copy tiny/tiny.sources.toml=$(HANDOFF_MANIFEST_CASES)/sources_stray.toml)
	@$(call handoff_fails,manifest_stale.log,differs from the one sign-off stale read,$(HANDOFF_MANIFEST_CASE) \
	    --judged stale=$(HANDOFF_MANIFEST_CASES)/tiny.def)
	@echo "handoff self-test: the four good scan cases and the good manifest passed, all fourteen bad inputs failed"
