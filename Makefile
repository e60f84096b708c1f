# ============================================================================
# Makefile : synthesis, layout, checks and hand-off views
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# Kit, flow and Python locations of this machine, where the environment
# lacks them; the Python must have the klayout module.
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT

include tools/tools.mk

LEVELS    = cpr_subcarrier slioch_cpr
PARTITION = cpr_subcarrier
TOP       = slioch_cpr

# Speed grade or release: empty for the 1.0 GHz grade (releases 1.0 and
# 1.1), 1100 for the 1.1 GHz grade, lp for release 1.3. The targets in
# grade/grade.mk and lp/lp.mk run this make again with GRADE set, which
# picks the constraints, build folders and sign-off configurations; the
# stage scripts read it too.
GRADE ?=
G      = $(if $(GRADE),_$(GRADE))
export GRADE

.PHONY: FORCE all synth function early ci signoff signoff-layouts signoff-1.1 signoff-1100 signoff-lp signoff-spare \
  signoff-metal signoff-fix signoff-spare-metal-fix \
  release-digests release-digests-bad handoff clean
FORCE:

all: synth $(PARTITION)-gpl

# ----------------------------------------------------------------------------
# Source lists
# ----------------------------------------------------------------------------
# The design files hold the one list of RTL sources of each level.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Release 1.3 builds both levels from its patched copy (lp/lp.mk).
ifeq ($(GRADE),lp)
PARTITION_DESIGN = build/lp/$(PARTITION).json
TOP_DESIGN       = build/lp/design.json
else
PARTITION_DESIGN = designs/$(PARTITION).json
TOP_DESIGN       = design.json
endif
PARTITION_RTL = $(if $(wildcard $(PARTITION_DESIGN)),$(call json_files,$(PARTITION_DESIGN)))
TOP_RTL       = $(if $(wildcard $(TOP_DESIGN)),$(call json_files,$(TOP_DESIGN)))

# ----------------------------------------------------------------------------
# Content hash of stage inputs
# ----------------------------------------------------------------------------
# $(call stage_inputs,LEVEL,STAGE,FILES,SETTINGS) defines the rule of
# build/LEVEL/STAGE.inputs.sha, which is rewritten only when the content of
# FILES or the SETTINGS text changes. A stage that depends on it is redone
# on a change of content, never on dates alone, so a checkout or a touch
# that leaves the content as it was redoes nothing. Each make writes its
# own temporary file and renames it, so that the release run's lanes can
# hash the same inputs at once.
define stage_inputs
build/$(1)/$(2).inputs.sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(sort $(3)) /dev/null; printf '%s\n' '$(4)'; } | sha256sum | cut -c1-64 > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SDC    = constraints/derates.sdc constraints/drivers.sdc

# A grade's netlists go to build/LEVEL_GRADE and read its constraints. The
# 1.1 GHz grade's top is synthesized from release 1.1's patched sources, by
# the rule in grade/grade.mk.
$(eval $(call stage_inputs,$(PARTITION)$(G),synth,$(PARTITION_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_SDC) \
  constraints/$(PARTITION)$(G).func.sdc constraints/$(PARTITION).sdc,$(SLOW_LIBS)))
ifneq ($(GRADE),1100)
$(eval $(call stage_inputs,$(TOP)$(G),synth,$(TOP_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_SDC) \
  constraints/$(TOP)$(G).func.sdc constraints/$(TOP).sdc,$(SLOW_LIBS) $(PARTITION)))
endif

# $(call synthesize,LEVEL,RTL,BLACK_BOXES)
define synthesize
build/$(1)$(G)/synth.v: build/$(1)$(G)/synth.inputs.sha
	@start=$$$$(date +%s); \
	LEVEL=$(1) RTL_FILES="$(2)" BLACK_BOXES="$(3)" LIBERTY_FILES="$(SLOW_LIBS)" THREADS=$(THREADS) \
	  $(SYNTH_RUN) $(SYNTH_SCRIPT) > build/$(1)$(G)/synth.log 2>&1 || { tail -30 build/$(1)$(G)/synth.log; exit 1; }; \
	echo "$(1)$(G) synthesis: $$$$(( $$$$(date +%s) - start )) s"
	@cat build/$(1)$(G)/synth_stats.txt
build/$(1)$(G)/synth.sdc build/$(1)$(G)/synth_stats.txt: build/$(1)$(G)/synth.v ;
$(1)-synth: build/$(1)$(G)/synth.v
endef

$(eval $(call synthesize,$(PARTITION),$(PARTITION_RTL),))
ifneq ($(GRADE),1100)
$(eval $(call synthesize,$(TOP),$(TOP_RTL),$(PARTITION)))
endif

synth: $(addsuffix -synth,$(LEVELS))

# ----------------------------------------------------------------------------
# Layout stages, checks and views
# ----------------------------------------------------------------------------
include flow/cpr_subcarrier.mk
include flow/slioch_cpr.mk

# ----------------------------------------------------------------------------
# The project's own checks beside the sign-off command
# ----------------------------------------------------------------------------
include tools/checks.mk
include checks/checks.mk
include checks/hierarchy.mk

# ----------------------------------------------------------------------------
# Equivalence of the partition's placed netlist with its RTL
# ----------------------------------------------------------------------------
PARTITION_GPL = build/$(PARTITION)$(G)/scan_stitch.odb
include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Sources only: lock, design files and the testbench; -bench leaves out
# mutants and coverage
# Each grade has its own sign-off configurations, signoff/LEVEL_GRADE.toml.
$(addsuffix -bench,$(LEVELS)): %-bench:
	signoff run signoff/$*$(G).toml --only lock,design,bench -j $(THREADS) --out build/signoff_$*$(G)_bench

$(addsuffix -function,$(LEVELS)): %-function:
	signoff run signoff/$*$(G).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff_$*$(G)_function

# Constraints and taps before routing: the partition on its placed DEF, the
# top on its synthesized netlist.
$(PARTITION)-early: build/$(PARTITION)$(G)/scan_stitch.def
	signoff run signoff/$(PARTITION)$(G).toml --early $< -j $(THREADS) --out build/signoff_$(PARTITION)$(G)_early

$(TOP)-early: build/$(TOP)$(G)/synth.v
	signoff run signoff/$(TOP)$(G).toml --early $< -j $(THREADS) --out build/signoff_$(TOP)$(G)_early

function: $(addsuffix -function,$(LEVELS))
early: $(addsuffix -early,$(LEVELS))

# Whole sign-off of each level, partition first; it reads the layouts that
# the flow has built. RELEASE=1 adds the release bars, under which nothing
# may be pending.
RELEASE ?=
SIGNOFF_FLAGS = $(if $(RELEASE),--release)

$(addsuffix -signoff,$(LEVELS)): %-signoff:
	signoff run signoff/$*$(G).toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(PARTITION)-signoff: $(PARTITION)-final $(PARTITION)-views
$(TOP)-signoff: $(TOP)-final $(TOP)-bumps $(PARTITION)-views

# Release 1.1: both release 1.0 levels, the ECO'd top, the own checks on
# either top, the ECO's before-and-after report and the hand-off of the
# ECO'd top with the partition. Release 1.2 adds the 1.1 GHz grade: both
# levels from synthesis, their whole sign-off, the own checks on its top,
# the drop-in check against release 1.1 and its hand-off. Release 1.3 adds
# the proofs of its delay lines, both levels from synthesis, their whole
# sign-off, the own checks on its top, the drop-in check against release
# 1.1 (its clock-arrival miss listed in signoff/pending) with its bad
# inputs, its hand-off with the constraint check, and its power breakdown.
# Release 1.4 adds both levels by change order on release 1.3's layouts,
# their whole sign-off, the own checks on its top, the spare-distance and
# revision checks, the drop-in check against release 1.3 with its bad
# inputs, and its hand-off with the constraint check. Release 1.5 adds its
# top by a metal-only change order on release 1.4's, its whole sign-off,
# the own checks with their bad inputs, the spare-distance, revision and
# mask-layer checks, the drop-in check against release 1.4 and its
# hand-off. Release 1.6 adds its top by a change order on release 1.5's,
# its whole sign-off, the own checks with their bad inputs, the check of
# the top at twelve test angles, the drop-in check against release 1.5 and
# its hand-off with the constraint check.
#
# make signoff builds every release's layouts first, in order, because
# each later release starts from an earlier one's. The four releases' runs
# then go side by side, a lane each with the threads that RELEASE_LANES
# gives it, each lane's make output in build/release_run/LANE.log with its
# start and end. Last, the reference clock arrivals are compared with the
# top reports of releases 1.1, 1.3, 1.4 and 1.5, release 1.4's sign-off
# figures with release 1.3's, which another lane makes, release 1.5's with
# release 1.4's and release 1.6's with release 1.5's, and every released
# final DEF is checked against its digest. These last steps run whatever
# the lanes gave, and a lane or step that fails fails the run at its end.
#
# A whole sign-off takes up to 22 GB and the flat checks of a top 16 GB, so
# in the lanes each waits for its own slot: one whole sign-off at a time,
# with SIGNOFF_THREADS threads, and one flat check or hand-off at a time.
# The lighter steps of the other lanes run beside them.
RELEASE_RUN     = build/release_run
RELEASE_LANES   = signoff-1.1:3 signoff-1100:3 signoff-lp:3 signoff-spare-metal-fix:3
RELEASE_SLOTS  ?=
SIGNOFF_THREADS = 10
signoff_slot    = $(if $(RELEASE_SLOTS),flock $(RELEASE_RUN)/signoff.slot) $(MAKE) $(if $(RELEASE_SLOTS),THREADS=$(SIGNOFF_THREADS))
check_slot      = $(if $(RELEASE_SLOTS),flock $(RELEASE_RUN)/check.slot) $(MAKE)

signoff:
	@mkdir -p $(RELEASE_RUN); rm -f $(RELEASE_RUN)/*.log $(RELEASE_RUN)/*.rc
	@start=$$(date +%s); echo "release run: layouts from $$(date -u +%T)"; \
	$(MAKE) signoff-layouts > $(RELEASE_RUN)/layouts.log 2>&1 \
	  || { tail -40 $(RELEASE_RUN)/layouts.log; exit 1; }; \
	echo "release run: layouts took $$(( $$(date +%s) - start )) s"
	@for entry in $(RELEASE_LANES); do \
	  lane=$${entry%%:*}; threads=$${entry##*:}; \
	  ( begin=$$(date +%s); echo "release run: $$lane with $$threads threads from $$(date -u +%T)"; \
	    $(MAKE) --no-print-directory THREADS=$$threads RELEASE_SLOTS=1 $$lane > $(RELEASE_RUN)/$$lane.log 2>&1; rc=$$?; \
	    echo $$rc > $(RELEASE_RUN)/$$lane.rc; \
	    echo "release run: $$lane ended at $$(date -u +%T) with exit $$rc after $$(( $$(date +%s) - begin )) s" ) & \
	done; wait; \
	failed=0; for entry in $(RELEASE_LANES); do \
	  lane=$${entry%%:*}; grep -h '^SIGNOFF\|^CHECK\|^dropin:\|^manifest:' $(RELEASE_RUN)/$$lane.log | sed "s/^/$$lane: /"; \
	  [ "$$(cat $(RELEASE_RUN)/$$lane.rc 2>/dev/null)" = 0 ] || { echo "release run: $$lane failed"; tail -30 $(RELEASE_RUN)/$$lane.log; failed=1; }; \
	done; \
	for step in $(RELEASE_END_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "release run: $$step failed"; failed=1; }; \
	done; exit $$failed

# Steps after the lanes, each run whatever the lanes gave
RELEASE_END_STEPS = lp-reference-check spare-reference-check spare-report metal-reference-check metal-report \
  fix-reference-check fix-report release-digests release-digests-bad

# Layouts, views and bump maps of every release, in order
signoff-layouts:
	$(MAKE) $(PARTITION)-views $(TOP)-final $(TOP)-bumps
	$(MAKE) eco-final eco-views
	$(MAKE) $(PARTITION)_1100-views $(TOP)_1100-final $(TOP)_1100-bumps
	$(MAKE) $(PARTITION)_lp-views $(TOP)_lp-final $(TOP)_lp-bumps
	$(MAKE) spare-partition spare-top-layout
	$(MAKE) metal-synth metal-top-layout
	$(MAKE) fix-synth fix-top-layout

# Every released layout rebuilt to its released final DEF, by the digests in
# flow/released_layouts.sha256; a missing DEF fails. The bad input is a copy
# of the list with one digest changed, which must fail.
RELEASED_LAYOUTS = flow/released_layouts.sha256

release-digests:
	sha256sum --check --strict $(RELEASED_LAYOUTS)

release-digests-bad:
	@mkdir -p build/checks
	@sed '/build\/cpr_subcarrier\/final.def/s/^848d/948d/' $(RELEASED_LAYOUTS) >build/checks/released_layouts_bad.sha256
	@if sha256sum --check --strict build/checks/released_layouts_bad.sha256; then \
	  echo "release-digests-bad: a changed digest passed"; exit 1; \
	else echo "release-digests-bad: a changed digest fails, as it must"; fi

signoff-1.1:
	$(signoff_slot) $(PARTITION)-signoff
	$(signoff_slot) $(TOP)-signoff
	$(signoff_slot) eco-signoff
	$(check_slot) hierarchy-checks
	$(check_slot) own-checks
	$(check_slot) eco-own-checks
	$(check_slot) eco-report
	$(check_slot) handoff
	$(check_slot) handoff-sdc-check

signoff-1100:
	$(MAKE) $(PARTITION)-views eco-final eco-views
	$(signoff_slot) grade-signoff
	$(check_slot) grade-own-checks
	$(MAKE) grade-dropin
	$(check_slot) handoff-1100
	$(check_slot) handoff-sdc-check-1100

signoff-lp:
	$(MAKE) $(PARTITION)-views eco-final eco-views
	$(MAKE) lp-proof
	$(signoff_slot) lp-signoff
	$(check_slot) lp-own-checks
	$(MAKE) lp-dropin
	$(MAKE) lp-dropin-bad
	$(check_slot) handoff-lp
	$(check_slot) handoff-sdc-check-lp
	$(MAKE) lp-breakdown

signoff-spare:
	$(MAKE) spare-partition spare-top-layout
	$(MAKE) spare-size
	$(signoff_slot) spare-signoff
	$(check_slot) spare-own-checks
	$(MAKE) spare-distance
	$(MAKE) spare-distance-bad
	$(MAKE) spare-list
	$(MAKE) spare-revision
	$(MAKE) spare-revision-bad
	$(MAKE) spare-dropin
	$(MAKE) spare-dropin-bad
	$(check_slot) handoff-spare
	$(check_slot) handoff-sdc-check-spare

# Release 1.5 reads release 1.4's partition sign-off, so it follows release
# 1.4 in its lane. Its top's sign-off stays open on two tool rows, which the
# release bars and the hand-off's manifest fail on, so every step runs and
# the lane fails at the end, naming the steps that failed.
METAL_LANE_FAILED = $(METAL)/lane_failed
metal_step = || echo $(1) >> $(METAL_LANE_FAILED)

signoff-metal:
	@mkdir -p $(METAL); rm -f $(METAL_LANE_FAILED)
	$(MAKE) metal-synth metal-top-layout $(call metal_step,metal-top-layout)
	$(signoff_slot) metal-signoff $(call metal_step,metal-signoff)
	$(check_slot) metal-own-checks $(call metal_step,metal-own-checks)
	$(check_slot) metal-own-checks-bad $(call metal_step,metal-own-checks-bad)
	$(MAKE) metal-distance $(call metal_step,metal-distance)
	$(MAKE) metal-distance-bad $(call metal_step,metal-distance-bad)
	$(MAKE) metal-list $(call metal_step,metal-list)
	$(MAKE) metal-revision $(call metal_step,metal-revision)
	$(MAKE) metal-revision-bad $(call metal_step,metal-revision-bad)
	$(MAKE) metal-masks $(call metal_step,metal-masks)
	$(MAKE) metal-masks-bad $(call metal_step,metal-masks-bad)
	$(MAKE) metal-dropin $(call metal_step,metal-dropin)
	$(MAKE) metal-dropin-bad $(call metal_step,metal-dropin-bad)
	$(check_slot) handoff-metal $(call metal_step,handoff-metal)
	$(check_slot) handoff-sdc-check-metal $(call metal_step,handoff-sdc-check-metal)
	@if [ -s $(METAL_LANE_FAILED) ]; then \
	  echo "CHECK FAIL signoff-metal: $$(tr '\n' ' ' < $(METAL_LANE_FAILED))failed"; exit 1; fi

# Release 1.6 starts from release 1.5's routed top and reads release 1.4's
# partition sign-off, so it follows release 1.5 in its lane, whatever
# release 1.5's verdict.
signoff-fix:
	$(MAKE) fix-synth fix-top-layout
	$(signoff_slot) $(TOP)_fix-signoff
	$(check_slot) fix-own-checks
	$(check_slot) fix-own-checks-bad
	$(MAKE) fix-angles
	$(MAKE) fix-angles-bad
	$(MAKE) fix-mutant-proof
	$(MAKE) fix-mutant-proof-bad
	$(MAKE) fix-tdo-reset-bad
	$(MAKE) fix-dropin
	$(MAKE) fix-dropin-bad
	$(MAKE) fix-list
	$(check_slot) handoff-fix
	$(check_slot) handoff-sdc-check-fix

signoff-spare-metal-fix:
	$(MAKE) signoff-spare
	@$(MAKE) signoff-metal; metal=$$?; $(MAKE) signoff-fix || exit 1; exit $$metal

# ----------------------------------------------------------------------------
# Hand-off to chip integration
# ----------------------------------------------------------------------------
# Layout, abstracts, timing views, netlists and the parasitics of each
# corner as the sign-off extracted them, then the self-contained
# constraints, the IR results and the test views, and last the manifest,
# which holds each file against the file that the sign-off read. The
# partition's timing views come from its sign-off extraction, and the top
# level is chosen in handoff/handoff.mk.
HANDOFF      = build/handoff
HANDOFF_RUN ?=
HANDOFF_COPY = gds lef lib netlist spef
# Notes that a release ships beside its views, such as release 1.3's
# clock-tree drop-in figures
HANDOFF_NOTES ?=

include handoff/handoff.mk
include handoff/ir.mk
include handoff/test.mk

# ----------------------------------------------------------------------------
# Unwrap monitor ECO on the routed top
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# The 1.1 GHz speed grade and release 1.3
# ----------------------------------------------------------------------------
include grade/grade.mk
include lp/lp.mk

# ----------------------------------------------------------------------------
# Release 1.4: spare cells and a metal-programmable revision
# ----------------------------------------------------------------------------
include spare/spare.mk

# ----------------------------------------------------------------------------
# Release 1.5: the first metal-only change
# ----------------------------------------------------------------------------
include metal/metal.mk

# ----------------------------------------------------------------------------
# Release 1.6: repairs of the top by change order
# ----------------------------------------------------------------------------
include fix/fix.mk

handoff: $(PARTITION)-views $(HANDOFF_TOP_MAKE) $(HANDOFF_VIEW_FILES)
	@rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_COPY) MANIFEST); mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_COPY))
	@set -e; $(foreach level,$(LEVELS), \
	  cp $(call handoff_build,$(level))/final.gds $(HANDOFF)/gds/$(level).gds; \
	  cp $(call handoff_build,$(level))/final.v $(HANDOFF)/netlist/$(level).v; \
	  cp $(call handoff_build,$(level))/$(level).lef $(HANDOFF)/lef/; \
	  $(foreach corner,SS TT FF, \
	    cp $(call handoff_signoff,$(level))/parasitics/$(corner).spef $(HANDOFF)/spef/$(level).$(corner).spef;))
	@cp $(foreach corner,ss tt ff,$(HANDOFF_TOP_BUILD)/$(TOP)_$(corner).lib) $(HANDOFF_VIEW_FILES) $(HANDOFF)/lib/
	@$(MAKE) --no-print-directory handoff-views handoff-sdc handoff-ir handoff-test
	@$(if $(HANDOFF_NOTES),cp $(HANDOFF_NOTES) $(HANDOFF)/)
	@python3 handoff/manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  $(foreach level,$(LEVELS),--level $(level)=$(call handoff_signoff,$(level))/report.json \
	    --source gds/$(level).gds=$(call handoff_build,$(level))/final.gds \
	    --source netlist/$(level).v=$(call handoff_build,$(level))/final.v \
	    --source lef/$(level).lef=$(call handoff_build,$(level))/$(level).lef) \
	  $(foreach corner,ss tt ff,--source lib/$(TOP)_$(corner).lib=$(HANDOFF_TOP_BUILD)/$(TOP)_$(corner).lib) \
	  $(foreach corner,ss tt ff,--source lib/$(PARTITION)_$(corner).lib=$(HANDOFF_VIEWS)/$(PARTITION)_$(corner).lib)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs even where an earlier one failed; a step whose input is
# missing fails in its turn.
# Mutants and coverage of the top run on the ECO's patched sources, which
# hold release 1.0's; release 1.0's top keeps its lock, design and bench.
# The 1.1 GHz grade adds its configuration check, its top's bench at the
# grade's period, its partition through global placement and --early at
# both of its levels. Release 1.3 adds its configuration check, the proofs
# of its two delay lines and their wrong copies, its partition through
# global placement with the equivalence check, and --early at both levels.
# Release 1.4 adds its configuration check, the revision check and its bad
# input on its synthesized top, and its top's bench, and release 1.5 the
# same for its own top. Release 1.6 adds its configuration check, the check
# of the top at twelve test angles and the proof of its BIST controller's
# surviving mutant, each with its bad input, and its top's bench, with the
# bench's run on a TAP that keeps tdo through trst_n, which must fail.
# The steps run in three lanes side by side, THREADS each: the lanes share
# no build folder, and a lane runs its steps in order, each in a make of
# its own without parallel jobs. The lanes together use 3 x THREADS cores.
CI_LANE_1 = eco-config-check eco-function eco-check-wrap eco-check-wrap-bad lp-proof-bad \
  spare-config-check spare-revision-synth metal-config-check metal-revision-synth \
  fix-config-check fix-angles fix-angles-bad fix-mutant-proof fix-mutant-proof-bad fix-bench
CI_LANE_2 = $(PARTITION)-function $(TOP)-bench \
  check-xprop check-loop check-loop-bad check-mutant-proof check-mutant-proof-bad \
  grade-config-check $(TOP)_1100-bench $(TOP)_1100-early \
  lp-config-check lp-proof spare-bench fix-tdo-reset-bad
CI_LANE_3 = $(PARTITION)-synth $(TOP)-synth \
  $(PARTITION)-gpl $(PARTITION)-equiv \
  $(PARTITION)-early $(TOP)-early \
  $(PARTITION)-check $(TOP)-check \
  $(PARTITION)_1100-gpl $(PARTITION)_1100-early \
  $(PARTITION)_lp-gpl $(PARTITION)_lp-equiv $(PARTITION)_lp-early $(TOP)_lp-early \
  metal-bench
# The patched copies that several lanes read are written first, so that no
# two lanes write them at once.
CI_FIRST = eco-src grade-src lp-src spare-src metal-src fix-src
CI_STEPS = $(CI_FIRST) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)
CI_LOGS  = build/ci

# Each step's output goes to CI_LOGS/STEP.log and its verdict line to
# CI_LOGS/STEP.verdict; the logs are printed in step order once every lane
# has ended. A step without a verdict line counts as failed.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) -j1 --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	      verdict=PASS; else verdict=FAIL; fi; \
	    echo "ci: $$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee $(CI_LOGS)/$$step.verdict; \
	  done; \
	}; \
	start=$$(date +%s); \
	lane $(CI_FIRST); lane $(CI_LANE_1) & lane $(CI_LANE_2) & lane $(CI_LANE_3) & wait; \
	elapsed=$$(( $$(date +%s) - start )); \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "===== $$step"; cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "ci: no log of $$step"; \
	  if grep -q '^ci: PASS ' $(CI_LOGS)/$$step.verdict 2>/dev/null; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "===== verdicts"; cat $(foreach step,$(CI_STEPS),$(CI_LOGS)/$(step).verdict) 2>/dev/null; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed in $$elapsed s"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff build/signoff_*

.PHONY: $(addsuffix -synth,$(LEVELS)) $(addsuffix -function,$(LEVELS)) $(addsuffix -bench,$(LEVELS)) $(addsuffix -early,$(LEVELS)) \
  $(addsuffix -signoff,$(LEVELS))
