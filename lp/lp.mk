# ============================================================================
# lp.mk : release 1.3, power recovery of the 1.0 GHz grade
# ============================================================================
# Release 1.3 is release 1.1's function implemented again from synthesis,
# with the power fixes of lp/rtl.patch on a copy of release 1.1's patched
# sources and the flow settings of GRADE=lp. Its targets run this make again
# with GRADE=lp, which gives the stage scripts the release's constraints
# (constraints/LEVEL_lp.MODE.sdc), build folders (build/LEVEL_lp) and
# sign-off configurations (signoff/LEVEL_lp.toml).

LP       = build/lp
LP_SRC   = $(LP)/src
LP_VIEWS = $(LP)/partition_views
LP_PATCH = lp/rtl.patch

# ----------------------------------------------------------------------------
# Targets of the release
# ----------------------------------------------------------------------------
# make cpr_subcarrier_lp-final is make cpr_subcarrier-final of the release,
# and so on for every target of a level.
$(PARTITION)_lp-%: lp-src FORCE
	@$(MAKE) --no-print-directory GRADE=lp $(PARTITION)-$*

$(TOP)_lp-%: lp-src FORCE
	@$(MAKE) --no-print-directory GRADE=lp $(TOP)-$*

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
lp-config:
	@python3 lp/lp_config.py

lp-config-check:
	@python3 lp/lp_config.py --check

.PHONY: lp-config lp-config-check

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.1's patched copy with lp/rtl.patch applied. The design files of
# both levels lead to the copy and name the release's constraints.
$(eval $(call stage_inputs,lp,src,$(ECO_BUILD)/src.inputs.sha $(LP_PATCH) lp/lp.mk lp/lp_config.py \
  eco/design_file.py,$(ECO_COPY)))
$(LP)/src.inputs.sha: $(ECO_BUILD)/design.json

$(LP)/design.json: $(LP)/src.inputs.sha
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPY)) $(LP_SRC)/
	@patch -s -p1 -d $(LP_SRC) < $(LP_PATCH) || { echo "lp: $(LP_PATCH) does not apply"; exit 1; }
	@ln -s .. $(LP_SRC)/build
	@python3 eco/design_file.py $(LP_SRC)/design.json $(LP_SRC) > $(LP)/design_copy.json
	@python3 lp/lp_config.py --design $(LP)/design_copy.json $(LP_SRC) > $@.new
	@python3 lp/lp_config.py --partition-design $@.new $(LP_SRC) > $(LP)/$(PARTITION).json
	@mv $@.new $@
	@echo "lp: sources of release 1.3 in $(LP_SRC)"

$(LP)/$(PARTITION).json: $(LP)/design.json ;

lp-src: $(LP)/design.json

.PHONY: lp-src

# ----------------------------------------------------------------------------
# Partition views from the partition's sign-off extraction
# ----------------------------------------------------------------------------
define lp_view_rule
$(LP_VIEWS)/$(PARTITION)_$(1).lib: handoff/timing_view.tcl flow/common/platform.tcl \
  build/$(PARTITION)_lp/final.def build/signoff/$(PARTITION)_lp/report.json \
  constraints/$(PARTITION)_lp.func.sdc constraints/$(PARTITION).sdc constraints/derates.sdc
	@mkdir -p $(LP_VIEWS)
	@GRADE=lp LEVEL=$(PARTITION) CORNER=$(1) LAYOUT=build/$(PARTITION)_lp/final.def \
	  SIGNOFF_RUN=build/signoff/$(PARTITION)_lp VIEW=$$@ $(PNR_RUN) handoff/timing_view.tcl \
	  > $(LP_VIEWS)/view_$(1).log 2>&1 || { tail -20 $(LP_VIEWS)/view_$(1).log; exit 1; }
	@grep -h '^timing view:' $(LP_VIEWS)/view_$(1).log
endef

$(foreach corner,ss tt ff,$(eval $(call lp_view_rule,$(corner))))

lp-partition-views: $(foreach corner,ss tt ff,$(LP_VIEWS)/$(PARTITION)_$(corner).lib)

.PHONY: lp-partition-views

# Inside the release's make, the top's checks read the release's design
# file, and its whole sign-off the partition's sign-off views and power.
ifeq ($(GRADE),lp)
$(PARTITION)-bench $(PARTITION)-function $(PARTITION)-early $(PARTITION)-synth: $(LP)/design.json
$(TOP)-bench $(TOP)-function $(TOP)-early $(TOP)-synth: $(LP)/design.json
$(TOP)-signoff: lp-partition-views lp-partition-power
endif

lp-partition-power:
	@python3 lp/lp_config.py --partition-power build/signoff/$(PARTITION)_lp/report.json

.PHONY: lp-partition-power

# ----------------------------------------------------------------------------
# Both levels of the release
# ----------------------------------------------------------------------------
lp-signoff:
	$(MAKE) $(PARTITION)_lp-signoff
	$(MAKE) lp-partition-views
	$(MAKE) $(TOP)_lp-signoff

.PHONY: lp-signoff

# ----------------------------------------------------------------------------
# Equivalence of the restructured units
# ----------------------------------------------------------------------------
# Each new delay line against release 1.1's unit at its ports, from reset;
# the bad run must see every wrong copy fail.
lp-proof: $(ECO_BUILD)/design.json
	@python3 lp/proof/prove.py --base $(ECO_SRC) --patch $(LP_PATCH) --output $(LP)/proof

lp-proof-bad: $(ECO_BUILD)/design.json
	@python3 lp/proof/prove.py --bad --base $(ECO_SRC) --patch $(LP_PATCH) --output $(LP)/proof_bad

.PHONY: lp-proof lp-proof-bad

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------
# By kind, unit and hold-buffer endpoint, from the whole sign-off runs of
# release 1.1 (the partition and the top after its change order) and of
# release 1.3, where these have run.
LP_BREAKDOWN = $(LP)/breakdown
breakdown_run = python3 lp/breakdown.py --run build/signoff/$(1) --netlist $(2) \
  --macro fakeregfile_64x64 $(if $(filter $(TOP)%,$(1)),--macro $(PARTITION)) --label $(1) \
  --json $(LP_BREAKDOWN)/$(1).json > $(LP_BREAKDOWN)/$(1).txt && cat $(LP_BREAKDOWN)/$(1).txt

lp-breakdown-1.1:
	@mkdir -p $(LP_BREAKDOWN)
	@$(call breakdown_run,$(PARTITION),build/$(PARTITION)/final.v)
	@$(call breakdown_run,$(TOP)_eco,$(ECO_TOP)/final.v)

lp-breakdown:
	@mkdir -p $(LP_BREAKDOWN)
	@$(call breakdown_run,$(PARTITION)_lp,build/$(PARTITION)_lp/final.v)
	@$(call breakdown_run,$(TOP)_lp,build/$(TOP)_lp/final.v)

.PHONY: lp-breakdown-1.1 lp-breakdown

# ----------------------------------------------------------------------------
# Own checks of the release's top
# ----------------------------------------------------------------------------
LP_CHECK_SETTINGS = \
  GRADE=lp \
  CHECKS_BUILD=$(LP)/checks \
  CHECK_TOP_RTL="$(if $(wildcard $(LP)/design.json),$(call json_files,$(LP)/design.json))" \
  CHECK_TOP_BUILD=build/$(TOP)_lp \
  CHECK_TOP_ID=$(ECO_CHECK_ID) \
  HIERARCHY_BUILD=$(LP)/checks/hierarchy \
  HIERARCHY_TOP_SIGNOFF=$(TOP)_lp \
  HIERARCHY_MODES="func shift mbist" \
  SCAN_BREAK_LEVEL=$(TOP) \
  SCAN_BREAK=32

lp_checks = failed=0; \
	[ -f $(LP)/design.json ] || { echo "lp checks: $(LP)/design.json is missing (make lp-src)"; exit 1; }; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(LP_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

lp-own-checks:
	@$(call lp_checks,own-checks hierarchy-checks)

lp-own-checks-bad:
	@$(call lp_checks,own-checks-bad hierarchy-checks-bad)

# Power of the scan shift and memory BIST modes on the release's final
# netlists (handoff/ir.mk), and on release 1.1's for the comparison
lp-mode-power:
	@[ -f $(LP)/design.json ] || { echo "lp checks: $(LP)/design.json is missing (make lp-src)"; exit 1; }
	@$(MAKE) --no-print-directory mode-power $(LP_CHECK_SETTINGS) MODE_POWER=$(LP)/mode_power

lp-mode-power-1.1:
	@[ -f $(ECO_BUILD)/design.json ] || { echo "eco checks: $(ECO_BUILD)/design.json is missing (make eco-src)"; exit 1; }
	@$(MAKE) --no-print-directory mode-power $(ECO_CHECK_SETTINGS) MODE_POWER=$(ECO_CHECKS)/mode_power

.PHONY: lp-own-checks lp-own-checks-bad lp-mode-power lp-mode-power-1.1

# ----------------------------------------------------------------------------
# Drop-in check against release 1.1
# ----------------------------------------------------------------------------
# Outline, pins, places and bumps as for the 1.1 GHz grade, and the mean clk
# arrival at the top's registers at each corner from the sign-off report,
# against release 1.1's in lp/reference_arrivals.json (written from its top
# sign-off report, which lp-reference-check compares where it is present).
# The release keeps a later arrival than release 1.1's at every corner, and
# the row lp-dropin-clock-arrival of signoff/pending lists those three items.
LP_REFERENCE = lp/reference_arrivals.json
LP_DROPIN    = DROPIN_REF_REPORT=$(LP_REFERENCE) \
  DROPIN_PENDING_KEY=lp-dropin-clock-arrival \
  DROPIN_NEW_LEF=build/$(PARTITION)_lp/$(PARTITION).lef \
  DROPIN_NEW_PARTITION_DEF=build/$(PARTITION)_lp/final.def \
  DROPIN_NEW_TOP_DEF=build/$(TOP)_lp/final.def \
  DROPIN_NEW_BUMPS=build/$(TOP)_lp/bumps.toml \
  DROPIN_NEW_REPORT=build/signoff/$(TOP)_lp/report.json \
  DROPIN_REPORT=$(LP)/dropin.txt \
  DROPIN_BAD=$(LP)/dropin_bad

lp-reference-check:
	@if [ -f build/signoff/$(TOP)_eco/report.json ]; then \
	  python3 lp/reference_arrivals.py --check build/signoff/$(TOP)_eco/report.json; \
	else echo "lp: no sign-off report of release 1.1's top to compare lp/reference_arrivals.json with"; fi

lp-dropin:
	@$(MAKE) --no-print-directory $(LP_DROPIN) grade-dropin

# The bad inputs: a moved pin and a pin on another layer in copies of the
# release's files while the arrival miss is listed, and clk's SS arrival
# moved by 6 ps. The release's own arrivals already miss, so that copy
# starts from release 1.1's figures, which agree with themselves. Last, the
# row must fail where nothing under it fails, and the miss where no row
# lists it.
lp-dropin-bad:
	@$(MAKE) --no-print-directory $(LP_DROPIN) grade-dropin-bad
	@$(MAKE) --no-print-directory $(LP_DROPIN) DROPIN_NEW_REPORT=$(LP_REFERENCE) dropin-arrival-bad
	@$(MAKE) --no-print-directory $(LP_DROPIN) dropin-pending-bad

.PHONY: lp-dropin lp-dropin-bad lp-reference-check

# ----------------------------------------------------------------------------
# Hand-off of the release
# ----------------------------------------------------------------------------
# The release ships the drop-in check's report with a statement of whether
# it is a drop-in for release 1.1's clock tree. Its test view reads the cell
# models of its own checks, which hold the RVT cells that release 1.1's
# lack.
LP_HANDOFF = GRADE=lp HANDOFF_TOP_SOURCE=grade HANDOFF=build/handoff_lp \
  HANDOFF_VIEWS=$(LP_VIEWS) HANDOFF_NOTES=$(LP)/dropin.rst CHECKS_BUILD=$(LP)/checks

$(LP)/dropin.rst: lp/dropin_note.py $(wildcard $(LP)/dropin.txt)
	@[ -f $(LP)/dropin.txt ] || { echo "lp: $(LP)/dropin.txt is missing (make lp-dropin)"; exit 1; }
	@python3 lp/dropin_note.py --report $(LP)/dropin.txt --out $@

handoff-lp: $(LP)/dropin.rst
	@$(MAKE) --no-print-directory $(LP_HANDOFF) handoff

handoff-sdc-check-lp:
	@$(MAKE) --no-print-directory $(LP_HANDOFF) handoff-sdc-check

handoff-sdc-check-bad-lp:
	@$(MAKE) --no-print-directory $(LP_HANDOFF) handoff-sdc-check-bad

.PHONY: handoff-lp handoff-sdc-check-lp handoff-sdc-check-bad-lp

# ----------------------------------------------------------------------------
# Threshold estimate
# ----------------------------------------------------------------------------
# Release 1.1's signed-off power again with scan flops, buffers and every
# cell swapped to RVT, on the same activity.
lp-vt-estimate-1.1:
	@mkdir -p $(LP_BREAKDOWN)
	@for run in $(PARTITION) $(TOP)_eco; do \
	  SIGNOFF_RUN=build/signoff/$$run $(GUI_RUN) lp/vt_estimate.tcl 2>&1 \
	    | grep '^vt estimate' | tee $(LP_BREAKDOWN)/vt_$$run.txt; \
	  [ $$(grep -c '^vt estimate' $(LP_BREAKDOWN)/vt_$$run.txt) -eq 4 ] || exit 1; \
	done

.PHONY: lp-vt-estimate-1.1

# ----------------------------------------------------------------------------
# Reach of the reset bound in shift
# ----------------------------------------------------------------------------
# The endpoints that the bound on rst_n reaches in shift at SS, counted by
# unit in sta from each release's hand-off constraints, against the
# sign-off's count of the bound (runs r17 and r20). The bad run expects one
# endpoint fewer and must fail.
LP_REACH     = $(LP)/reach
LP_REACH_1.1 = CORNER=ss SDC=build/handoff/sdc/$(TOP).shift.ss.sdc NETLIST=$(ECO_TOP)/final.v \
  SPEF=build/signoff/$(TOP)_eco/parasitics/SS.spef PARTITION_LIB=build/$(PARTITION)/$(PARTITION)_ss.lib
LP_REACH_LP  = GRADE=lp CORNER=ss SDC=build/handoff_lp/sdc/$(TOP).shift.ss.sdc NETLIST=build/$(TOP)_lp/final.v \
  SPEF=build/signoff/$(TOP)_lp/parasitics/SS.spef PARTITION_LIB=$(LP_VIEWS)/$(PARTITION)_ss.lib
reach_run = { LEVEL=$(TOP) MODE=shift REACH_PORT=rst_n $(1) REACH_EXPECT=$(2) \
  $(HANDOFF_STA) checks/reset_reach.tcl > $(LP_REACH)/$(3).log 2>&1; rc=$$?; \
  grep '^reach\|^PASS\|^FAIL' $(LP_REACH)/$(3).log; [ $$rc -eq 0 ]; }

lp-reset-reach:
	@mkdir -p $(LP_REACH); failed=0; \
	$(call reach_run,$(LP_REACH_1.1),649,release_1.1) || failed=1; \
	$(call reach_run,$(LP_REACH_LP),1920,release_1.3) || failed=1; \
	exit $$failed

lp-reset-reach-bad:
	@mkdir -p $(LP_REACH); \
	if $(call reach_run,$(LP_REACH_LP),1919,bad); then \
	  echo "lp-reset-reach-bad: a wrong count passed"; exit 1; \
	else echo "lp-reset-reach-bad: a wrong count fails, as it must"; fi

.PHONY: lp-reset-reach lp-reset-reach-bad
