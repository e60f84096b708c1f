# ============================================================================
# dropin.mk : the 1.1 GHz grade against release 1.1's outline
# ============================================================================

# The grade must drop in for release 1.1: the partition's abstract, both
# outlines, every pin, the partitions' and SRAMs' placements and the bump
# feed points agree, and only cells, wires and the clock tree may differ.
# The files are read as they stand, so no flow stage is run from here.
DROPIN_REF_LEF           ?= build/$(PARTITION)/$(PARTITION).lef
DROPIN_REF_PARTITION_DEF ?= build/$(PARTITION)/final.def
DROPIN_REF_TOP_DEF       ?= build/eco/$(TOP)/final.def
DROPIN_REF_BUMPS         ?= build/eco/$(TOP)/bumps.toml

DROPIN_NEW_LEF           ?= build/$(PARTITION)_1100/$(PARTITION).lef
DROPIN_NEW_PARTITION_DEF ?= build/$(PARTITION)_1100/final.def
DROPIN_NEW_TOP_DEF       ?= build/$(TOP)_1100/final.def
DROPIN_NEW_BUMPS         ?= build/$(TOP)_1100/bumps.toml

DROPIN_REPORT ?= build/grade_1100/dropin.txt
DROPIN_BAD     = build/grade_1100/dropin_bad

# $(call dropin_run,LEF,PARTITION_DEF,TOP_DEF,BUMPS,REPORT): the report
# holds every difference, and the terminal shows the verdict of each item.
dropin_run = mkdir -p $(dir $(5)); \
	python3 grade/dropin.py --ref-lef $(DROPIN_REF_LEF) --lef $(1) \
	  --ref-partition-def $(DROPIN_REF_PARTITION_DEF) --partition-def $(2) \
	  --ref-top-def $(DROPIN_REF_TOP_DEF) --top-def $(3) \
	  --ref-bumps $(DROPIN_REF_BUMPS) --bumps $(4) --report $(5) > /dev/null; status=$$?; \
	grep -h '^\(PASS\|FAIL\|dropin\)' $(5); \
	if [ $$status -ne 0 ]; then grep -v '^\(PASS\|FAIL\|dropin\)' $(5) | head -20; fi

.PHONY: grade-dropin grade-dropin-bad

grade-dropin:
	@$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_REPORT)); \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the grade's files with two faults: one top pin moved by one
# track of its own layer, and one partition pin moved to another layer in
# the abstract. The target passes only where the check itself reports each
# pin, so a crash or an unread input does not count as the failure sought.
DROPIN_BAD_TOP_PIN ?= rp_addr[0]
DROPIN_BAD_LEF_PIN ?= bist_active
DROPIN_BAD_LAYER   ?= M5

# A pin whose shape is longer in x lies on a horizontal track, so it moves
# by the layer's y pitch, and the other way round.
DROPIN_MOVE_PIN = \
	$$1 == "TRACKS" && !(($$2, $$9) in pitch) { pitch[$$2, $$9] = $$7 } \
	$$1 == "PINS" { pins = 1 } \
	$$1 == "END" && $$2 == "PINS" { pins = 0 } \
	pins && $$1 == "-" && $$2 == pin { inside = 1 } \
	inside && $$2 == "LAYER" { layer = $$3; wide = ($$9 - $$5) > ($$10 - $$6) } \
	inside && !moved && ($$2 == "PLACED" || $$2 == "FIXED") { \
	  axis = wide ? "Y" : "X"; if (pitch[axis, layer] == "") exit 2; \
	  indent = substr($$0, 1, match($$0, /[^ ]/) - 1); \
	  if (wide) $$5 += pitch[axis, layer]; else $$4 += pitch[axis, layer]; \
	  $$0 = indent $$0; moved = 1 } \
	inside && /;/ { inside = 0 } \
	{ print } \
	END { if (!moved) exit 1 }

DROPIN_MOVE_LAYER = \
	$$1 == "PIN" && $$2 == pin { inside = 1 } \
	inside && $$1 == "LAYER" { sub(/LAYER [^ ;]+/, "LAYER " layer); moved = 1 } \
	$$1 == "END" && $$2 == pin { inside = 0 } \
	{ print } \
	END { if (!moved) exit 1 }

grade-dropin-bad:
	@rm -rf $(DROPIN_BAD); mkdir -p $(DROPIN_BAD)
	@awk -v pin='$(DROPIN_BAD_TOP_PIN)' '$(DROPIN_MOVE_PIN)' $(DROPIN_NEW_TOP_DEF) > $(DROPIN_BAD)/final.def \
	  && ! cmp -s $(DROPIN_NEW_TOP_DEF) $(DROPIN_BAD)/final.def \
	  || { echo "no top pin $(DROPIN_BAD_TOP_PIN) to move in $(DROPIN_NEW_TOP_DEF)"; exit 1; }
	@awk -v pin='$(DROPIN_BAD_LEF_PIN)' -v layer=$(DROPIN_BAD_LAYER) '$(DROPIN_MOVE_LAYER)' $(DROPIN_NEW_LEF) \
	  > $(DROPIN_BAD)/$(PARTITION).lef && ! cmp -s $(DROPIN_NEW_LEF) $(DROPIN_BAD)/$(PARTITION).lef \
	  || { echo "no partition pin $(DROPIN_BAD_LEF_PIN) to move to $(DROPIN_BAD_LAYER) in $(DROPIN_NEW_LEF)"; exit 1; }
	@$(call dropin_run,$(DROPIN_BAD)/$(PARTITION).lef,$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_BAD)/final.def,$(DROPIN_NEW_BUMPS),$(DROPIN_BAD)/dropin.txt); \
	wrong=0; report=$(DROPIN_BAD)/dropin.txt; \
	if [ $$status -eq 0 ] || grep -q '^FAIL: .*: not compared' $$report || ! grep -q '^dropin: FAIL' $$report; then \
	  echo "dropin check did not run through on the bad copy"; wrong=1; fi; \
	grep -q '^FAIL: top DEF pins: [0-9]* of [0-9]* pins differ' $$report \
	  && grep -qF 'top DEF pin $(DROPIN_BAD_TOP_PIN): port ' $$report \
	  && echo "dropin check fails on a top pin moved by one track, as it must" \
	  || { echo "dropin check did not fail on a top pin moved by one track"; wrong=1; }; \
	grep -q '^FAIL: partition LEF pins: [0-9]* of [0-9]* pins differ' $$report \
	  && grep -qF 'partition LEF $(PARTITION) pin $(DROPIN_BAD_LEF_PIN): port $(DROPIN_BAD_LAYER) ' $$report \
	  && echo "dropin check fails on a partition pin moved to another layer, as it must" \
	  || { echo "dropin check did not fail on a partition pin moved to another layer"; wrong=1; }; \
	exit $$wrong
