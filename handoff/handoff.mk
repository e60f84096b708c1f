# ============================================================================
# handoff.mk : hand-off sources, constraints and partition timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Top level handed off
# ----------------------------------------------------------------------------
# release is the flow's routed top of release 1.0, eco the ECO'd top with
# its own sign-off run. Both hand off the partition of release 1.0. grade
# is the top of a speed grade (GRADE), built by the flow from release 1.1's
# patched sources, and hands off the grade's partition. A release that
# the flow did not lay out names its top's folders, run, configuration and
# make targets itself, with HANDOFF_TOP_SOURCE at grade.
HANDOFF_TOP_SOURCE ?= $(if $(GRADE),grade,eco)

HANDOFF_TOP_BUILD_release   = build/$(TOP)
HANDOFF_TOP_SIGNOFF_release = build/signoff/$(TOP)
HANDOFF_TOP_CONFIG_release  = signoff/$(TOP).toml
HANDOFF_TOP_MAKE_release    = $(TOP)-final $(TOP)-views

HANDOFF_TOP_BUILD_eco       = build/eco/$(TOP)
HANDOFF_TOP_SIGNOFF_eco     = build/signoff/$(TOP)_eco
HANDOFF_TOP_CONFIG_eco      = signoff/$(TOP)_eco.toml
HANDOFF_TOP_MAKE_eco        = eco-final eco-views

HANDOFF_TOP_BUILD_grade     = build/$(TOP)$(G)
HANDOFF_TOP_SIGNOFF_grade   = build/signoff/$(TOP)$(G)
HANDOFF_TOP_CONFIG_grade    = signoff/$(TOP)$(G).toml
HANDOFF_TOP_MAKE_grade      = $(TOP)-final $(TOP)-views

HANDOFF_TOP_BUILD   = $(HANDOFF_TOP_BUILD_$(HANDOFF_TOP_SOURCE))
HANDOFF_TOP_SIGNOFF = $(HANDOFF_TOP_SIGNOFF_$(HANDOFF_TOP_SOURCE))
HANDOFF_TOP_CONFIG  = $(HANDOFF_TOP_CONFIG_$(HANDOFF_TOP_SOURCE))
HANDOFF_TOP_MAKE    = $(HANDOFF_TOP_MAKE_$(HANDOFF_TOP_SOURCE))

ifeq ($(HANDOFF_TOP_BUILD),)
$(error HANDOFF_TOP_SOURCE is $(HANDOFF_TOP_SOURCE), not release, eco or grade)
endif

# A grade's hand-off takes every level from the grade's folders, so the
# grade top goes only with GRADE set, and the others only without it.
ifneq ($(filter grade,$(HANDOFF_TOP_SOURCE)),$(if $(GRADE),grade))
$(error HANDOFF_TOP_SOURCE is $(HANDOFF_TOP_SOURCE) with GRADE '$(GRADE)'; grade goes with GRADE set, release and eco without)
endif

# ----------------------------------------------------------------------------
# Partition handed off
# ----------------------------------------------------------------------------
# Layout folder, whole sign-off run and sign-off configuration of the
# partition, and $(call HANDOFF_CONSTRAINTS,LEVEL).MODE.sdc, the constraints
# of a level. They follow GRADE unless a release names its own. The
# hand-off scripts themselves read the constraints of GRADE.
HANDOFF_PARTITION_BUILD   ?= build/$(PARTITION)$(G)
HANDOFF_PARTITION_SIGNOFF ?= build/signoff/$(PARTITION)$(G)
HANDOFF_PARTITION_CONFIG  ?= signoff/$(PARTITION)$(G).toml
HANDOFF_CONSTRAINTS       ?= constraints/$(1)$(G)

# Partition views that the flow wrote for the top's layout, which the view
# report compares with those handed off
HANDOFF_LAYOUT_VIEWS ?= build/$(PARTITION)$(G)

# The hand-off makes the partition views that it reads where they are out
# of date. A release whose top signed off on views that no rule may remake
# sets HANDOFF_MAKE_VIEWS empty, and they are then read as they stand.
HANDOFF_MAKE_VIEWS ?= 1

# $(call handoff_build,LEVEL) and $(call handoff_signoff,LEVEL): layout
# folder and sign-off run of a level
handoff_build   = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_BUILD),$(HANDOFF_PARTITION_BUILD))
handoff_signoff = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_PARTITION_SIGNOFF))

HANDOFF_SDC_DIR ?= $(HANDOFF)/sdc
HANDOFF_LOGS    ?= $(HANDOFF)_logs
HANDOFF_VIEWS   ?= $(HANDOFF)_views

# Partition views that the top's sign-off read: the flow's in the 1.0 GHz
# grade, those from the partition's sign-off extraction in a speed grade.
# A speed grade ships the latter as they are, from grade/grade.mk.
ifeq ($(GRADE),)
HANDOFF_SIGNED_VIEWS = build/$(PARTITION)
else
HANDOFF_VIEWS        = build/grade$(G)/partition_views
HANDOFF_SIGNED_VIEWS = $(HANDOFF_VIEWS)
endif

HANDOFF_LEVELS   = cpr_subcarrier slioch_cpr
HANDOFF_MODES    = func shift mbist
HANDOFF_CORNERS  = ss tt ff

# The SDC is written by OpenROAD from the DEF, as sign-off reads it. The
# place-and-route tool times the same layout otherwise and picks other
# reference registers for the port budgets, and OpenROAD cannot read that
# tool's database (run r10).
HANDOFF_OPENROAD = $(PIN_CMD) openroad -exit -no_splash -no_init -threads 1
HANDOFF_STA      = $(PIN_CMD) sta -no_splash -exit

handoff_tag = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(level).$(mode).$(corner).sdc)))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad handoff-views handoff-release

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
# $(call handoff_sdc_rule,LEVEL,MODE,CORNER): each file reads the level's
# layout, the parasitics of its whole sign-off run and the constraints of
# its mode. The test modes take the port references of the functional
# file of the same corner.
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1).$(2).$(3).sdc: handoff/write_sdc.tcl flow/common/platform.tcl \
  $(call handoff_build,$(1))/final.def $(call handoff_signoff,$(1))/report.json \
  $(call handoff_signoff,$(1))/parasitics/$(call handoff_tag,$(3)).spef \
  $(call HANDOFF_CONSTRAINTS,$(1)).$(2).sdc constraints/$(1).sdc constraints/derates.sdc constraints/drivers.sdc \
  $(if $(filter slioch_cpr,$(1)),$(HANDOFF_PARTITION_BUILD)/cpr_subcarrier.lef \
    $(if $(HANDOFF_MAKE_VIEWS),$(HANDOFF_SIGNED_VIEWS)/cpr_subcarrier_$(3).lib)) \
  $(if $(filter func,$(2)),,$(HANDOFF_SDC_DIR)/$(1).func.$(3).sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	  LAYOUT=$(call handoff_build,$(1))/final.def SIGNOFF_RUN=$(call handoff_signoff,$(1)) \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_SIGNED_VIEWS) \
	  $(HANDOFF_OPENROAD) handoff/write_sdc.tcl > $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log; exit 1; }
	@grep -h '^handoff sdc:' $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# A file that no rule writes, left from an earlier layout of the folder, is
# removed, so that the manifest lists none.
handoff-sdc: $(HANDOFF_SDC_FILES)
	@rm -f $(filter-out $(HANDOFF_SDC_FILES),$(wildcard $(HANDOFF_SDC_DIR)/*))

# ----------------------------------------------------------------------------
# Check in a clean timing session
# ----------------------------------------------------------------------------
# Every file is read in sta with the netlist, the parasitics of the sign-off
# run, the partition's timing view that the top's sign-off read and the
# kit's Liberty. Its worst setup and hold slack must be within 1 ps of the
# sign-off report, it must time exactly the endpoints and checks that
# sign-off timed, and it must leave as many endpoints unconstrained. Every
# file is checked even after a failure.

# A grade's suffix is set off from the shell's level variable by braces.
handoff_check_level = $(if $(G),$${level}$(G),$$level)

# The partition's folders in the loop below, by the level variable where
# they follow the grade's naming
handoff_check_folder  = $(if $(filter $(1)/$(PARTITION)$(G),$(2)),$(1)/$(handoff_check_level),$(2))
handoff_check_build   = $(call handoff_check_folder,build,$(HANDOFF_PARTITION_BUILD))
handoff_check_signoff = $(call handoff_check_folder,build/signoff,$(HANDOFF_PARTITION_SIGNOFF))

handoff-sdc-check: $(HANDOFF_SDC_FILES) handoff/check_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS); failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_$$level.$$mode.$$corner.log; \
	  if [ $$level = $(TOP) ]; then build=$(HANDOFF_TOP_BUILD); run=$(HANDOFF_TOP_SIGNOFF); \
	  else build=$(handoff_check_build); run=$(handoff_check_signoff); fi; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	    LAYOUT=$$build/final.def NETLIST=$$build/final.v SIGNOFF_RUN=$$run \
	    HANDOFF_PARTITION_VIEWS=$(HANDOFF_SIGNED_VIEWS) \
	    $(HANDOFF_STA) handoff/check_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -h '^\(PASS\|FAIL\)' $$log || { tail -5 $$log; failed=1; }; \
	done; done; done; \
	if [ $$failed -eq 0 ]; then echo "handoff sdc check: every slack within 1 ps and every endpoint as at sign-off"; \
	else echo "handoff sdc check: FAIL"; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the files with two faults must fail the check on each: the
# top's functional clock at SS runs at 1.1 ns, and the partition's shift
# file at SS lacks the case analysis that opens its clock gate, as release
# 1.0 wrote it. The target passes only where the check itself says FAIL
# for those figures, so a crash or a missing input does not count. The
# copy keeps the dates of the originals, so that nothing is written again.
HANDOFF_BAD    = $(HANDOFF_LOGS)/bad
HANDOFF_PERIOD = $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(call HANDOFF_CONSTRAINTS,$(TOP)).func.sdc)

handoff-sdc-check-bad: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/sdc
	@cp -p $(HANDOFF_SDC_FILES) $(HANDOFF_BAD)/sdc/
	@sed -i 's/^create_clock -name clk -period $(HANDOFF_PERIOD)\.000000 /create_clock -name clk -period 1100.000000 /' \
	  $(HANDOFF_BAD)/sdc/slioch_cpr.func.ss.sdc
	@grep -q 'period 1100' $(HANDOFF_BAD)/sdc/slioch_cpr.func.ss.sdc || { echo "no clock period to change"; exit 1; }
	@sed -i '/^# The clock gate input below/,/^set_case_analysis 0 /d' $(HANDOFF_BAD)/sdc/cpr_subcarrier.shift.ss.sdc
	@! grep -q '^set_case_analysis 0 \[get_pins' $(HANDOFF_BAD)/sdc/cpr_subcarrier.shift.ss.sdc \
	  && ! cmp -s $(HANDOFF_SDC_DIR)/cpr_subcarrier.shift.ss.sdc $(HANDOFF_BAD)/sdc/cpr_subcarrier.shift.ss.sdc \
	  || { echo "no clock gate case analysis to remove"; exit 1; }
	@for file in slioch_cpr.func.ss.sdc cpr_subcarrier.shift.ss.sdc; do \
	  touch -r $(HANDOFF_SDC_DIR)/$$file $(HANDOFF_BAD)/sdc/$$file; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc-check \
	  HANDOFF_SDC_DIR=$(HANDOFF_BAD)/sdc HANDOFF_LOGS=$(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; \
	grep -h '^\(FAIL\|handoff\)' $(HANDOFF_BAD)/check.log; \
	grep -c '^PASS' $(HANDOFF_BAD)/check.log | sed 's/$$/ figures passed/'; \
	grep -q '^FAIL: slioch_cpr *func *SS setup .* ps, sign-off' $(HANDOFF_BAD)/check.log \
	  && echo "handoff sdc check fails on a changed clock period, as it must" \
	  || { echo "handoff sdc check did not fail on a changed clock period"; exit 1; }; \
	grep -q '^FAIL: cpr_subcarrier *shift *SS setup .* endpoints, .* missing' $(HANDOFF_BAD)/check.log \
	  && grep -q '^FAIL: cpr_subcarrier *shift *SS open ' $(HANDOFF_BAD)/check.log \
	  && echo "handoff sdc check fails on the shift file of release 1.0, as it must" \
	  || { echo "handoff sdc check did not fail on the shift file of release 1.0"; exit 1; }

# ----------------------------------------------------------------------------
# Partition timing views
# ----------------------------------------------------------------------------
# The handed-off views of the partition are written from the parasitics of
# its sign-off run, one corner a session. The flow's views, which the top's
# layout and sign-off read, came from the router's extraction and stay as
# they are. The views are written by the place-and-route tool, as the
# flow's are, because OpenROAD's own model gives no early arcs for hold.
HANDOFF_VIEW_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(PARTITION)_$(corner).lib)
HANDOFF_VIEW_REPORT = $(HANDOFF)/lib/$(PARTITION)_views.rst

define handoff_view_rule
$(HANDOFF_VIEWS)/$(PARTITION)_$(1).lib: handoff/timing_view.tcl flow/common/platform.tcl \
  build/$(PARTITION)/final.def build/signoff/$(PARTITION)/report.json \
  build/signoff/$(PARTITION)/parasitics/$(call handoff_tag,$(1)).spef \
  constraints/$(PARTITION).func.sdc constraints/$(PARTITION).sdc constraints/derates.sdc
	@mkdir -p $(HANDOFF_LOGS)
	@LEVEL=$(PARTITION) CORNER=$(1) LAYOUT=build/$(PARTITION)/final.def SIGNOFF_RUN=build/signoff/$(PARTITION) \
	  VIEW=$$@ $(PNR_RUN) handoff/timing_view.tcl > $(HANDOFF_LOGS)/view_$(PARTITION)_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/view_$(PARTITION)_$(1).log; exit 1; }
	@grep -h '^timing view:' $(HANDOFF_LOGS)/view_$(PARTITION)_$(1).log
endef

# A speed grade's top signs off on these views already, and grade/grade.mk
# writes them.
ifeq ($(GRADE),)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(corner))))
endif

# Largest difference of each kind of arc from the flow's views, at every
# corner. The top's sign-off read the flow's views in the 1.0 GHz grade,
# while a speed grade's top was laid out on them.
$(HANDOFF_VIEW_REPORT): handoff/view_diff.py $(if $(HANDOFF_MAKE_VIEWS),$(HANDOFF_VIEW_FILES) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUT_VIEWS)/$(PARTITION)_$(corner).lib))
	@mkdir -p $(@D)
	@python3 handoff/view_diff.py --out $@ $(if $(GRADE),--reference layout )$(foreach corner,$(HANDOFF_CORNERS),--corner \
	  $(call handoff_tag,$(corner))=$(HANDOFF_LAYOUT_VIEWS)/$(PARTITION)_$(corner).lib,$(HANDOFF_VIEWS)/$(PARTITION)_$(corner).lib)

handoff-views: $(HANDOFF_VIEW_REPORT)

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------
# The hand-off of release 1.0 in a folder of its own, whatever top level
# make handoff ships
handoff-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff \
	  HANDOFF_TOP_SOURCE=release HANDOFF=build/handoff_1.0
