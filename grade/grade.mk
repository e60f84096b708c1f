# ============================================================================
# grade.mk : the 1.1 GHz speed grade of release 1.1
# ============================================================================
# The grade is release 1.1's function implemented again from synthesis with
# clk at 0.909 ns. It is a set of settings, not a copy of the flow: its
# targets run this make again with GRADE=1100, which gives the same stage
# scripts the grade's constraints (constraints/LEVEL_1100.MODE.sdc), build
# folders (build/LEVEL_1100) and sign-off configurations
# (signoff/LEVEL_1100.toml). The partition keeps its frozen sources; the top
# is synthesized from release 1.1's patched copy in build/eco/src.

GRADE_1100       = build/grade_1100
GRADE_1100_SRC   = $(GRADE_1100)/src
GRADE_1100_VIEWS = $(GRADE_1100)/partition_views

# ----------------------------------------------------------------------------
# Targets of the grade
# ----------------------------------------------------------------------------
# make cpr_subcarrier_1100-final is make cpr_subcarrier-final of the grade,
# and so on for every target of a level (synth, gpl, place, cts, route,
# final, views, check, timing, early, bench, function, signoff).
$(PARTITION)_1100-%: FORCE
	@$(MAKE) --no-print-directory GRADE=1100 $(PARTITION)-$*

$(TOP)_1100-%: FORCE
	@$(MAKE) --no-print-directory GRADE=1100 $(TOP)-$*

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
# signoff/cpr_subcarrier_1100.toml, signoff/slioch_cpr_1100.toml and
# designs/cpr_subcarrier_1100.json are written from the 1.0 GHz grade's
# files by grade/grade_config.py and committed.
grade-config:
	@python3 grade/grade_config.py

grade-config-check:
	@python3 grade/grade_config.py --check

.PHONY: grade-config grade-config-check

# ----------------------------------------------------------------------------
# Sources of the grade's top
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with the grade's patch to the bench applied
# after the monitor's (the register port's latency check measures each
# read's latency across the crossing, and the monitor test runs from several
# start phases). The copy's design file states clk at 0.909 ns, so the bench
# runs at that period, and names the grade's constraints.
$(eval $(call stage_inputs,grade_1100,src,$(ECO_BUILD)/src.inputs.sha grade/tb.patch grade/grade.mk \
  grade/grade_config.py eco/design_file.py,$(ECO_COPY)))
$(GRADE_1100)/src.inputs.sha: $(ECO_BUILD)/design.json

$(GRADE_1100)/design.json: $(GRADE_1100)/src.inputs.sha
	@rm -rf $(GRADE_1100_SRC)
	@mkdir -p $(GRADE_1100_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPY)) $(GRADE_1100_SRC)/
	@patch -s -p1 -d $(GRADE_1100_SRC) < grade/tb.patch || { echo "grade: grade/tb.patch does not apply"; exit 1; }
	@ln -s .. $(GRADE_1100_SRC)/build
	@python3 eco/design_file.py $(GRADE_1100_SRC)/design.json $(GRADE_1100_SRC) \
	  | python3 grade/grade_config.py --design constraints/$(TOP)_1100.func.sdc > $@
	@echo "grade: sources of the 1.1 GHz grade in $(GRADE_1100_SRC)"

grade-src: $(GRADE_1100)/design.json

# The top's netlist: release 1.1's RTL from the patched copy, the grade's
# constraints
$(eval $(call stage_inputs,$(TOP)_1100,synth,$(ECO_BUILD)/src.inputs.sha $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_SDC) \
  constraints/$(TOP)_1100.func.sdc constraints/$(TOP).sdc,$(SLOW_LIBS) $(PARTITION)))
build/$(TOP)_1100/synth.inputs.sha: $(ECO_BUILD)/design.json

build/$(TOP)_1100/synth.v: build/$(TOP)_1100/synth.inputs.sha
	@start=$$(date +%s); \
	GRADE=1100 LEVEL=$(TOP) RTL_FILES="$$(python3 eco/design_file.py --files $(ECO_BUILD)/design.json)" \
	  BLACK_BOXES="$(PARTITION)" LIBERTY_FILES="$(SLOW_LIBS)" THREADS=$(THREADS) \
	  $(SYNTH_RUN) $(SYNTH_SCRIPT) > build/$(TOP)_1100/synth.log 2>&1 || { tail -30 build/$(TOP)_1100/synth.log; exit 1; }; \
	echo "$(TOP)_1100 synthesis: $$(( $$(date +%s) - start )) s"
	@cat build/$(TOP)_1100/synth_stats.txt
build/$(TOP)_1100/synth.sdc build/$(TOP)_1100/synth_stats.txt: build/$(TOP)_1100/synth.v ;

.PHONY: grade-src

# ----------------------------------------------------------------------------
# Partition views from the partition's sign-off extraction
# ----------------------------------------------------------------------------
# The grade's top signs off against the partition's timing views written
# from the parasitics of the partition's whole sign-off run, one corner a
# session: the files that the hand-off ships.
define grade_view_rule
$(GRADE_1100_VIEWS)/$(PARTITION)_$(1).lib: handoff/timing_view.tcl flow/common/platform.tcl \
  build/$(PARTITION)_1100/final.def build/signoff/$(PARTITION)_1100/report.json \
  constraints/$(PARTITION)_1100.func.sdc constraints/$(PARTITION).sdc constraints/derates.sdc
	@mkdir -p $(GRADE_1100_VIEWS)
	@GRADE=1100 LEVEL=$(PARTITION) CORNER=$(1) LAYOUT=build/$(PARTITION)_1100/final.def \
	  SIGNOFF_RUN=build/signoff/$(PARTITION)_1100 VIEW=$$@ $(PNR_RUN) handoff/timing_view.tcl \
	  > $(GRADE_1100_VIEWS)/view_$(1).log 2>&1 || { tail -20 $(GRADE_1100_VIEWS)/view_$(1).log; exit 1; }
	@grep -h '^timing view:' $(GRADE_1100_VIEWS)/view_$(1).log
endef

$(foreach corner,ss tt ff,$(eval $(call grade_view_rule,$(corner))))

grade-partition-views: $(foreach corner,ss tt ff,$(GRADE_1100_VIEWS)/$(PARTITION)_$(corner).lib)

.PHONY: grade-partition-views

# Inside the grade's make, the top's sign-off and function checks read the
# grade's design file, and its whole sign-off the partition's sign-off views.
ifeq ($(GRADE),1100)
$(TOP)-bench $(TOP)-function $(TOP)-early: $(GRADE_1100)/design.json
$(TOP)-signoff: $(GRADE_1100)/design.json grade-partition-views
$(TOP)-synth: build/$(TOP)_1100/synth.v
endif

# ----------------------------------------------------------------------------
# Both levels of the grade
# ----------------------------------------------------------------------------
# The partition's whole sign-off, its views from that run, then the top's.
grade-signoff:
	$(MAKE) $(PARTITION)_1100-signoff
	$(MAKE) grade-partition-views
	$(MAKE) $(TOP)_1100-signoff

.PHONY: grade-signoff

# ----------------------------------------------------------------------------
# Own checks of the grade's top
# ----------------------------------------------------------------------------
# The targets of checks/checks.mk and checks/hierarchy.mk run again in the
# grade's make, with the top's inputs led to the grade's sources, layout and
# sign-off run, and the grade's partition in the hierarchy checks; flat
# timing runs in every mode. They write under build/grade_1100/checks. The
# broken-chain run bypasses a flop of top chain 32, as for release 1.1.
GRADE_1100_CHECK_SETTINGS = \
  GRADE=1100 \
  CHECKS_BUILD=$(GRADE_1100)/checks \
  CHECK_TOP_RTL="$(if $(wildcard $(GRADE_1100)/design.json),$(call json_files,$(GRADE_1100)/design.json))" \
  CHECK_TOP_BUILD=build/$(TOP)_1100 \
  CHECK_TOP_ID=$(ECO_CHECK_ID) \
  HIERARCHY_BUILD=$(GRADE_1100)/checks/hierarchy \
  HIERARCHY_TOP_SIGNOFF=$(TOP)_1100 \
  HIERARCHY_MODES="func shift mbist" \
  SCAN_BREAK_LEVEL=$(TOP) \
  SCAN_BREAK=32

grade_checks = failed=0; \
	[ -f $(GRADE_1100)/design.json ] || { echo "grade checks: $(GRADE_1100)/design.json is missing (make grade-src)"; exit 1; }; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(GRADE_1100_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

grade-own-checks:
	@$(call grade_checks,own-checks hierarchy-checks)

grade-own-checks-bad:
	@$(call grade_checks,own-checks-bad hierarchy-checks-bad)

.PHONY: grade-own-checks grade-own-checks-bad

# ----------------------------------------------------------------------------
# Drop-in check against release 1.1
# ----------------------------------------------------------------------------
include grade/dropin.mk

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# flow/slioch_cpr/pins_1100.tcl holds release 1.1's west-edge and center
# pins, written from its routed top and committed.
grade-pin-table: $(ECO_TOP)/final.def grade/pin_table.py
	python3 grade/pin_table.py --def $(ECO_TOP)/final.def --out flow/slioch_cpr/pins_1100.tcl

.PHONY: grade-pin-table

# ----------------------------------------------------------------------------
# Hand-off of the grade
# ----------------------------------------------------------------------------
# The hand-off of handoff/handoff.mk in the grade's make, in its own folder
# with its own manifest: both levels from their build/LEVEL_1100 folders
# and whole sign-off runs, the partition's timing views from its sign-off
# extraction, as the top signed off on them.
GRADE_1100_HANDOFF = GRADE=1100 HANDOFF_TOP_SOURCE=grade HANDOFF=build/handoff_1100

handoff-1100:
	@$(MAKE) --no-print-directory $(GRADE_1100_HANDOFF) handoff

handoff-sdc-check-1100:
	@$(MAKE) --no-print-directory $(GRADE_1100_HANDOFF) handoff-sdc-check

handoff-sdc-check-bad-1100:
	@$(MAKE) --no-print-directory $(GRADE_1100_HANDOFF) handoff-sdc-check-bad

.PHONY: handoff-1100 handoff-sdc-check-1100 handoff-sdc-check-bad-1100
