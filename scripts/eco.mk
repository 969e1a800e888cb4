# ECO CLIP DRC
# The sign-off's drc runs the kit's deck on a sample of windows, which need not hold the ECO's wires. Here the deck
# runs on a clip round every net that differs between the base and the patched DEF, in both GDS files, and each
# marker of the patched clip must be in the base clip at the same place. Markers count within ECO_CLIP_MARGIN of
# the changed nets; the clip holds ECO_CLIP_HALO more, so that its cut edges give no marker that counts.
ECO_CLIP_DIR ?= $(CHECKS_DIR)/eco_clip
# The layout before the change has no default: release 1.4's base is built at 6dc7ad3, and the spare flop trial names
# its start.
ECO_BASE_DEF ?=
ECO_BASE_GDS ?=
ECO_PATCHED_DEF ?= $(TOP_DIR)/final.def
ECO_PATCHED_GDS ?= $(TOP_DIR)/final.gds
ECO_CLIP_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
ECO_CLIP_MARGIN ?= 5
ECO_CLIP_HALO ?= 2
ECO_CLIP_THREADS ?= 4

# $(call eco_clip,OUT,BASE_DEF,PATCHED_DEF,BASE_GDS,PATCHED_GDS,DECK,OPTIONS)
eco_clip = $(PYTHON) scripts/clip_drc.py --base-def $(2) --patched-def $(3) --base-gds $(4) --patched-gds $(5) \
	--deck $(6) --out $(1) $(7)

.PHONY: eco-clip-drc eco-clip-drc-self-test

eco-clip-drc:
	$(if $(ECO_BASE_DEF),,$(error ECO_BASE_DEF, the DEF before the change, is not set))
	@mkdir -p $(ECO_CLIP_DIR)
	@rm -f $(ECO_CLIP_DIR)/markers.txt
	$(CHECKS_TASKSET) $(call eco_clip,$(ECO_CLIP_DIR),$(ECO_BASE_DEF),$(ECO_PATCHED_DEF),$(ECO_BASE_GDS), \
	    $(ECO_PATCHED_GDS),$(ECO_CLIP_DECK),--margin $(ECO_CLIP_MARGIN) --halo $(ECO_CLIP_HALO) \
	    --threads $(ECO_CLIP_THREADS)) > $(ECO_CLIP_DIR)/clip_drc.log 2>&1; \
	    status=$$?; cat $(ECO_CLIP_DIR)/clip_drc.log; exit $$status
	@grep -q "^ECO CLIP DRC PASS" $(ECO_CLIP_DIR)/markers.txt \
	    || { echo "$(ECO_CLIP_DIR)/markers.txt has no verdict"; exit 1; }

# A die of 20 um from tests/cases/eco_clip, one net moved and one added, its GDS files drawn by plant_gds.py. The
# clean patch must pass with the base's one M3.W.1 marker counted in both clips and the two outside the window left
# out. Each bad input must fail with its own message: a planted M2 corner spacing, the same wire drawn as a pin
# shape alone, the base's M3.W.1 marker moved, a patched GDS without the change, DEFs that do not differ, a missing
# GDS, a GDS cut short, and decks that stop on an error, write their report elsewhere or leave a rule out. The
# parallel case, plain M2 spacing that the deck does not flag, is a listed miss: it is run and its outcome printed,
# and it does not decide the self-test.
ECO_CLIP_CASES = tests/cases/eco_clip
ECO_CLIP_TEST = $(ECO_CLIP_DIR)/self_test
# $(call eco_clip_case,CASE,PATCHED_DEF,PATCHED_GDS,DECK)
eco_clip_case = $(call eco_clip,$(ECO_CLIP_TEST)/$(1),$(ECO_CLIP_CASES)/base.def,$(2),$(ECO_CLIP_TEST)/base.gds,$(3), \
	$(4),--margin 2 --halo 1 --threads 2 --timeout 300) > $(ECO_CLIP_TEST)/$(1).log 2>&1
eco_clip_patch = $(call eco_clip_case,$(1),$(ECO_CLIP_CASES)/patched.def,$(ECO_CLIP_TEST)/$(2).gds,$(or $(3),$(ECO_CLIP_DECK)))
# $(call eco_clip_fails,CASE,MESSAGE,PATCHED_GDS,DECK,PATCHED_DEF)
eco_clip_fails = { ! $(call eco_clip_case,$(1),$(or $(5),$(ECO_CLIP_CASES)/patched.def),$(ECO_CLIP_TEST)/$(3).gds, \
	    $(or $(4),$(ECO_CLIP_DECK))) && grep -qF '$(2)' $(ECO_CLIP_TEST)/$(1).log \
	    && echo "  $(1) failed as it should: $$(grep -F '$(2)' $(ECO_CLIP_TEST)/$(1).log | tail -1)"; } \
	|| { echo "eco clip self-test $(1): no failure saying '$(2)'"; cat $(ECO_CLIP_TEST)/$(1).log; exit 1; }

eco-clip-drc-self-test: scripts/clip_drc.py scripts/def_wire_diff.py $(ECO_CLIP_CASES)/plant_gds.py
	@rm -rf $(ECO_CLIP_TEST)
	@mkdir -p $(ECO_CLIP_TEST)
	@$(PYTHON) $(ECO_CLIP_CASES)/plant_gds.py $(ECO_CLIP_TEST)
	@$(call eco_clip_patch,clean,clean) || { cat $(ECO_CLIP_TEST)/clean.log; exit 1; }
	@grep -q "^M3.W.1  *1  *1  *0  *0 " $(ECO_CLIP_TEST)/clean/markers.txt \
	    && grep -q "^total  *1  *1  *0  *0$$" $(ECO_CLIP_TEST)/clean/markers.txt \
	    || { echo "eco clip self-test: the clean patch lacks its one M3.W.1 marker in both clips"; \
	        cat $(ECO_CLIP_TEST)/clean.log; exit 1; }
	@echo "  clean passed with its one M3.W.1 marker in both clips"
	@$(call eco_clip_fails,corner,2 new markers in the patched clip (M2.S.6),corner)
	@grep -q "^M2.S.6  *new  *11.0090  *10.0457  *11.0190  *10.0702$$" $(ECO_CLIP_TEST)/corner/markers.txt \
	    || { echo "eco clip self-test: the corner case does not place its marker at the planted wire"; exit 1; }
	@$(call eco_clip_fails,pin,2 new markers in the patched clip (M2.S.6),pin)
	@grep -q "pin shapes that no drawn shape covers: 20/251 1$$" $(ECO_CLIP_TEST)/pin.log \
	    || { echo "eco clip self-test: the pin case does not count its bare pin shape"; exit 1; }
	@$(call eco_clip_fails,moved,1 new marker in the patched clip (M3.W.1),moved)
	@$(call eco_clip_fails,stale,the two clips are the same,base)
	@$(call eco_clip_fails,same_def,no net differs between the two DEFs,clean,,$(ECO_CLIP_CASES)/base.def)
	@$(call eco_clip_fails,absent,missing GDS $(ECO_CLIP_TEST)/absent.gds,absent)
	@$(call eco_clip_fails,cut,unreadable GDS $(ECO_CLIP_TEST)/cut.gds,cut)
	@$(call eco_clip_fails,broken_deck,the deck exited with 1,clean,$(ECO_CLIP_CASES)/broken.lydrc)
	@$(call eco_clip_fails,silent_deck,the deck wrote no report,clean,$(ECO_CLIP_CASES)/silent.lydrc)
	@$(call eco_clip_fails,partial_deck,misses rules that the deck writes: M2.S.1,clean,$(ECO_CLIP_CASES)/partial.lydrc)
	@$(call eco_clip_patch,parallel,parallel); \
	    echo "  listed miss, parallel (an M2 wire 10 nm beside another, which the deck does not flag):" \
	        "$$(grep '^ECO CLIP DRC' $(ECO_CLIP_TEST)/parallel.log | tail -1)"
	@echo "eco clip self-test: the clean patch passed, all ten bad inputs failed with their messages"
