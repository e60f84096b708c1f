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

# The mean clk arrival at the port registers is compared only where a new
# sign-off report is named, so the grade's own check is left as it was.
DROPIN_REF_REPORT        ?= build/signoff/$(TOP)_eco/report.json
DROPIN_NEW_REPORT        ?=

DROPIN_REPORT ?= build/grade_1100/dropin.txt
DROPIN_BAD     = build/grade_1100/dropin_bad

# $(call dropin_run,LEF,PARTITION_DEF,TOP_DEF,BUMPS,REPORT[,SIGNOFF_REPORT]):
# the report holds every difference, and the terminal shows the verdict of
# each item.
dropin_run = mkdir -p $(dir $(5)); \
	python3 grade/dropin.py --ref-lef $(DROPIN_REF_LEF) --lef $(1) \
	  --ref-partition-def $(DROPIN_REF_PARTITION_DEF) --partition-def $(2) \
	  --ref-top-def $(DROPIN_REF_TOP_DEF) --top-def $(3) \
	  --ref-bumps $(DROPIN_REF_BUMPS) --bumps $(4) \
	  $(if $(6),--ref-signoff-report $(DROPIN_REF_REPORT) --signoff-report $(6)) --report $(5) > /dev/null; status=$$?; \
	grep -h '^\(PASS\|FAIL\|dropin\)' $(5); \
	if [ $$status -ne 0 ]; then grep -v '^\(PASS\|FAIL\|dropin\)' $(5) | head -20; fi

.PHONY: grade-dropin grade-dropin-bad dropin-arrival-bad

grade-dropin:
	@$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_REPORT),$(DROPIN_NEW_REPORT)); \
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

grade-dropin-bad: $(if $(DROPIN_NEW_REPORT),dropin-arrival-bad)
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

# ----------------------------------------------------------------------------
# Bad input for the clock arrival
# ----------------------------------------------------------------------------
# A copy of the new sign-off report with clk's arrival at one corner moved
# later in every mode, so the modes still agree and only the comparison
# with the reference can fail. The other inputs are the new build's own.
# grade-dropin-bad runs it first wherever DROPIN_NEW_REPORT is set.
DROPIN_BAD_CORNER     ?= SS
DROPIN_BAD_ARRIVAL_PS ?= 6
DROPIN_ARRIVAL_BAD     = $(basename $(DROPIN_REPORT))_arrival_bad

DROPIN_MOVE_ARRIVAL = \
	import json, sys; \
	source, target, corner, shift = sys.argv[1:]; \
	report = json.load(open(source)); \
	figures = report["figures"]; \
	keys = [key for key in figures if key.startswith("clock_arrival_clk_") and key.endswith(f"_{corner}_ns")]; \
	figures.update({key: figures[key] + float(shift) / 1000 for key in keys}); \
	json.dump(report, open(target, "w"), indent=1); \
	sys.exit(0 if f"clock_arrival_clk_func_{corner}_ns" in keys else 1)

dropin-arrival-bad:
	@[ -n "$(DROPIN_NEW_REPORT)" ] || { echo "DROPIN_NEW_REPORT names no sign-off report to copy"; exit 1; }
	@rm -rf $(DROPIN_ARRIVAL_BAD); mkdir -p $(DROPIN_ARRIVAL_BAD)
	@python3 -c '$(DROPIN_MOVE_ARRIVAL)' $(DROPIN_NEW_REPORT) $(DROPIN_ARRIVAL_BAD)/report.json \
	  $(DROPIN_BAD_CORNER) $(DROPIN_BAD_ARRIVAL_PS) \
	  || { echo "no clk arrival at $(DROPIN_BAD_CORNER) to move in $(DROPIN_NEW_REPORT)"; exit 1; }
	@$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_ARRIVAL_BAD)/dropin.txt,$(DROPIN_ARRIVAL_BAD)/report.json); \
	wrong=0; report=$(DROPIN_ARRIVAL_BAD)/dropin.txt; \
	if [ $$status -eq 0 ] || grep -q '^FAIL: .*: not compared' $$report || ! grep -q '^dropin: FAIL' $$report; then \
	  echo "dropin check did not run through on the bad copy"; wrong=1; fi; \
	grep -q '^FAIL: clk arrival $(DROPIN_BAD_CORNER): reference [0-9.]* ps, new [0-9.]* ps, difference [-+][0-9.]* ps, more than [0-9.]* ps$$' $$report \
	  && grep -q '^clk arrival $(DROPIN_BAD_CORNER): mode func ' $$report \
	  && echo "dropin check fails on clk's $(DROPIN_BAD_CORNER) arrival moved by $(DROPIN_BAD_ARRIVAL_PS) ps, as it must" \
	  || { echo "dropin check did not fail on clk's $(DROPIN_BAD_CORNER) arrival moved by $(DROPIN_BAD_ARRIVAL_PS) ps"; wrong=1; }; \
	exit $$wrong
