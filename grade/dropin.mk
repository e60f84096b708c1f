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

# A known miss that the release keeps is listed in the pending file under
# DROPIN_PENDING_KEY (without a colon, such as lp-dropin-clock-arrival), and
# the key's ending names the items that the row covers. A listed item that
# fails is reported as LISTED, and a row under which nothing fails fails.
# With no key, nothing is listed and every failing item fails the check.
DROPIN_PENDING     ?= signoff/pending
DROPIN_PENDING_KEY ?=

# $(call dropin_run,LEF,PARTITION_DEF,TOP_DEF,BUMPS,REPORT,[SIGNOFF_REPORT],[PENDING_KEY],PENDING):
# the report holds every difference, and the terminal shows the verdict of
# each item.
dropin_run = mkdir -p $(dir $(5)); \
	python3 grade/dropin.py --ref-lef $(DROPIN_REF_LEF) --lef $(1) \
	  --ref-partition-def $(DROPIN_REF_PARTITION_DEF) --partition-def $(2) \
	  --ref-top-def $(DROPIN_REF_TOP_DEF) --top-def $(3) \
	  --ref-bumps $(DROPIN_REF_BUMPS) --bumps $(4) \
	  $(if $(6),--ref-signoff-report $(DROPIN_REF_REPORT) --signoff-report $(6)) \
	  $(if $(7),--pending $(8) --pending-key $(7)) --report $(5) > /dev/null; status=$$?; \
	grep -h '^\(PASS\|FAIL\|LISTED\|dropin\)' $(5); \
	if [ $$status -ne 0 ]; then grep -v '^\(PASS\|FAIL\|LISTED\|dropin\)' $(5) | head -20; fi

# The bad runs below pass only where the check ran through and failed.
dropin_ran = \
	if [ $$status -eq 0 ] || grep -q '^FAIL: .*: not compared' $(1) || ! grep -q '^dropin: FAIL' $(1); then \
	  echo "dropin check did not run through on the bad copy"; wrong=1; fi

.PHONY: grade-dropin grade-dropin-bad dropin-arrival-bad dropin-pending-bad

grade-dropin:
	@$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_REPORT),$(DROPIN_NEW_REPORT),$(DROPIN_PENDING_KEY),$(DROPIN_PENDING)); \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the grade's files with two faults: one top pin moved by one
# track of its own layer, and one partition pin moved to another layer in
# the abstract. The target passes only where the check itself reports each
# pin, so a crash or an unread input does not count as the failure sought.
# The arrivals and the pending row are read as in grade-dropin, so the pins
# must fail while a listed miss stands.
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
	@$(call dropin_run,$(DROPIN_BAD)/$(PARTITION).lef,$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_BAD)/final.def,$(DROPIN_NEW_BUMPS),$(DROPIN_BAD)/dropin.txt,$(DROPIN_NEW_REPORT),$(DROPIN_PENDING_KEY),$(DROPIN_PENDING)); \
	wrong=0; report=$(DROPIN_BAD)/dropin.txt; \
	$(call dropin_ran,$(DROPIN_BAD)/dropin.txt); \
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
# with the reference can fail. The other inputs are the new build's own, and
# no pending row is read, so the miss must fail.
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
	@$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_ARRIVAL_BAD)/dropin.txt,$(DROPIN_ARRIVAL_BAD)/report.json,,); \
	wrong=0; report=$(DROPIN_ARRIVAL_BAD)/dropin.txt; \
	$(call dropin_ran,$(DROPIN_ARRIVAL_BAD)/dropin.txt); \
	grep -q '^FAIL: clk arrival $(DROPIN_BAD_CORNER): reference [0-9.]* ps, new [0-9.]* ps, difference [-+][0-9.]* ps, more than [0-9.]* ps$$' $$report \
	  && grep -q '^clk arrival $(DROPIN_BAD_CORNER): mode func ' $$report \
	  && echo "dropin check fails on clk's $(DROPIN_BAD_CORNER) arrival moved by $(DROPIN_BAD_ARRIVAL_PS) ps, as it must" \
	  || { echo "dropin check did not fail on clk's $(DROPIN_BAD_CORNER) arrival moved by $(DROPIN_BAD_ARRIVAL_PS) ps"; wrong=1; }; \
	exit $$wrong

# ----------------------------------------------------------------------------
# Bad input for the pending row
# ----------------------------------------------------------------------------
# The new build's files twice, with the row under DROPIN_PENDING_KEY: once
# with the reference's own sign-off report as the new one, so nothing that
# the row covers fails, and once with the new report and a copy of the
# pending file without the row. Both must fail.
DROPIN_PENDING_BAD = $(basename $(DROPIN_REPORT))_pending_bad

dropin-pending-bad:
	@[ -n "$(DROPIN_PENDING_KEY)" ] || { echo "DROPIN_PENDING_KEY names no pending row"; exit 1; }
	@[ -n "$(DROPIN_NEW_REPORT)" ] || { echo "DROPIN_NEW_REPORT names no sign-off report"; exit 1; }
	@rm -rf $(DROPIN_PENDING_BAD); mkdir -p $(DROPIN_PENDING_BAD)
	@grep -q '^$(DROPIN_PENDING_KEY)[[:space:]]' $(DROPIN_PENDING) \
	  || { echo "no row $(DROPIN_PENDING_KEY) in $(DROPIN_PENDING)"; exit 1; }
	@grep -v '^$(DROPIN_PENDING_KEY)[[:space:]]' $(DROPIN_PENDING) > $(DROPIN_PENDING_BAD)/pending
	@wrong=0; \
	$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_PENDING_BAD)/unused_row.txt,$(DROPIN_REF_REPORT),$(DROPIN_PENDING_KEY),$(DROPIN_PENDING)); \
	report=$(DROPIN_PENDING_BAD)/unused_row.txt; \
	$(call dropin_ran,$(DROPIN_PENDING_BAD)/unused_row.txt); \
	grep -q '^FAIL: pending $(DROPIN_PENDING_KEY): listed in ' $$report && ! grep -q '^LISTED:' $$report \
	  && echo "dropin check fails on the row $(DROPIN_PENDING_KEY) with nothing under it failing, as it must" \
	  || { echo "dropin check did not fail on the row $(DROPIN_PENDING_KEY) with nothing under it failing"; wrong=1; }; \
	$(call dropin_run,$(DROPIN_NEW_LEF),$(DROPIN_NEW_PARTITION_DEF),$(DROPIN_NEW_TOP_DEF),$(DROPIN_NEW_BUMPS),$(DROPIN_PENDING_BAD)/unlisted.txt,$(DROPIN_NEW_REPORT),$(DROPIN_PENDING_KEY),$(DROPIN_PENDING_BAD)/pending); \
	report=$(DROPIN_PENDING_BAD)/unlisted.txt; \
	$(call dropin_ran,$(DROPIN_PENDING_BAD)/unlisted.txt); \
	grep -q '^FAIL: clk arrival ' $$report && ! grep -q '^LISTED:' $$report \
	  && echo "dropin check fails on an arrival miss that no row lists, as it must" \
	  || { echo "dropin check did not fail on an arrival miss that no row lists"; wrong=1; }; \
	exit $$wrong
