# ============================================================================
# release.mk : own checks, drop-in, reports and hand-off of release 1.6
# ============================================================================

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Release 1.5's settings on release 1.6's sources, layout and sign-off: the
# slip flag is still the spare flop of release 1.5, and ID and IDCODE read
# as in release 1.5. The test view of metal-flag-bad reads the March C-
# sequence from release 1.6's controller.
FIX_CHECK_SETTINGS = $(subst _metal,_fix,$(subst build/metal/,build/fix/,$(METAL_CHECK_SETTINGS))) \
  HANDOFF_TEST_MBIST_RTL=$(FIX_SRC)/rtl/cpr_mbist.v

# The layout is read as it stands, so a missing file fails here.
fix_checks = failed=0; \
	[ -f $(FIX)/design.json ] || { echo "fix checks: $(FIX)/design.json is missing (make fix-src)"; exit 1; }; \
	for file in final.v final.def scan_chains.txt; do \
	  [ -f $(FX_BUILD)/$$file ] || { echo "fix checks: $(FX_BUILD)/$$file is missing"; exit 1; }; \
	done; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(FIX_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

fix-own-checks: $(SP_BUILD)/scan_chains.txt
	@$(call fix_checks,own-checks hierarchy-checks)

fix-own-checks-bad: $(SP_BUILD)/scan_chains.txt
	@$(call fix_checks,own-checks-bad hierarchy-checks-bad metal-flag-bad)

.PHONY: fix-own-checks fix-own-checks-bad

# ----------------------------------------------------------------------------
# Drop-in check against release 1.5
# ----------------------------------------------------------------------------
# Outline, pins, layers, places, bumps and the mean clk arrival at the top's
# registers at each corner, against release 1.5's layout and its arrivals
# in fix/reference_arrivals.json (written from its top sign-off report,
# which fix-reference-check compares). The partition is release 1.4's.
FIX_REFERENCE = fix/reference_arrivals.json
FIX_DROPIN    = DROPIN_REF_LEF=$(SP_BUILD)/$(PARTITION).lef \
  DROPIN_REF_PARTITION_DEF=$(SP_BUILD)/final.def \
  DROPIN_REF_TOP_DEF=$(MT_BUILD)/final.def \
  DROPIN_REF_BUMPS=$(MT_BUILD)/bumps.toml \
  DROPIN_REF_REPORT=$(FIX_REFERENCE) \
  DROPIN_NEW_LEF=$(SP_BUILD)/$(PARTITION).lef \
  DROPIN_NEW_PARTITION_DEF=$(SP_BUILD)/final.def \
  DROPIN_NEW_TOP_DEF=$(FX_BUILD)/final.def \
  DROPIN_NEW_BUMPS=$(FX_BUILD)/bumps.toml \
  DROPIN_NEW_REPORT=build/signoff/$(TOP)_fix/report.json \
  DROPIN_REPORT=$(FIX)/dropin.txt \
  DROPIN_BAD=$(FIX)/dropin_bad \
  DROPIN_PENDING_KEY=

fix-reference-check:
	@[ -f build/signoff/$(TOP)_metal/report.json ] \
	  || { echo "fix: no sign-off report of release 1.5's top to compare $(FIX_REFERENCE) with"; exit 1; }
	@python3 lp/reference_arrivals.py --release 1.5 --check build/signoff/$(TOP)_metal/report.json

fix-dropin:
	@$(MAKE) --no-print-directory $(FIX_DROPIN) grade-dropin

# A moved pin and a pin on another layer in copies of the release's files,
# and clk's SS arrival moved by 6 ps
fix-dropin-bad:
	@$(MAKE) --no-print-directory $(FIX_DROPIN) grade-dropin-bad
	@$(MAKE) --no-print-directory $(FIX_DROPIN) dropin-arrival-bad

.PHONY: fix-reference-check fix-dropin fix-dropin-bad

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
# Main figures of the top's whole sign-off against release 1.5's
fix-report:
	@python3 spare/compare.py --label $(TOP) --before build/signoff/$(TOP)_metal --after build/signoff/$(TOP)_fix

.PHONY: fix-report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The top with the change order's cells (fix_N_) in magenta, and the center region
# enlarged
FIX_PICTURE = $(FIX)/picture
fix_picture = python3 flow/common/layout_picture.py --top-def $(FX_BUILD)/final.def --partition-def $(SP_BUILD)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(filter %_R_1x_220121a.lef,$(SPARE_LEFS))) --highlight '^fix_[0-9]+_$$' \
	  --highlight-label 'repair change order'

$(FIX_PICTURE)/$(TOP)_fix_layout.png $(FIX_PICTURE)/$(TOP)_fix_center.png: $(FX_BUILD)/final.def flow/common/layout_picture.py
	@mkdir -p $(@D)
	$(fix_picture) --png $(FIX_PICTURE)/$(TOP)_fix_layout.png
	$(fix_picture) --crop-region center --width 450 --png $(FIX_PICTURE)/$(TOP)_fix_center.png

fix-picture: $(FIX_PICTURE)/$(TOP)_fix_layout.png

.PHONY: fix-picture

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
# Release 1.5's spare distance check and list on release 1.6's top, whose
# change order uses no spare cell: the ten cells of the slip flag are
# marked used.
FIX_DISTANCE = $(FIX)/distance

fix-list:
	@$(MAKE) --no-print-directory METAL_LAYOUT=$(FX_BUILD) METAL_DISTANCE=$(FIX_DISTANCE) metal-list

.PHONY: fix-list

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Release 1.5's hand-off with release 1.6's top, its sign-off, its spare
# list and its drop-in report against release 1.5 as notes.
FIX_HANDOFF_NOTES = $(SPARE)/distance/$(PARTITION)_spare_list.csv $(FIX_DISTANCE)/$(TOP)_spare_list.csv $(FIX)/dropin.txt
FIX_HANDOFF_FILES = $(subst _metal,_fix,$(subst build/metal/,build/fix/,$(filter-out $(METAL_HANDOFF_NOTES),$(METAL_HANDOFF_FILES)))) \
  $(FIX_HANDOFF_NOTES)

fix-handoff-files:
	@for file in $(FIX_HANDOFF_FILES); do \
	  [ -f $$file ] || { echo "handoff-fix: $$file is missing"; exit 1; }; \
	done
	@[ $(FIX)/dropin.txt -nt $(FX_BUILD)/final.def ] || { echo "handoff-fix: $(FIX)/dropin.txt is older than $(FX_BUILD)/final.def"; exit 1; }

FIX_HANDOFF = $(subst metal-handoff-files,fix-handoff-files,$(subst _metal,_fix,$(subst build/metal/,build/fix/,\
  $(subst $(METAL_HANDOFF_NOTES),$(FIX_HANDOFF_NOTES),$(METAL_HANDOFF))))) \
  HANDOFF_TEST_MBIST_RTL=$(FIX_SRC)/rtl/cpr_mbist.v

handoff-fix:
	@$(MAKE) --no-print-directory $(addprefix --assume-old=,$(METAL_HANDOFF_MADE)) $(FIX_HANDOFF) handoff

handoff-sdc-check-fix:
	@$(MAKE) --no-print-directory $(FIX_HANDOFF) handoff-sdc-check

handoff-sdc-check-bad-fix:
	@$(MAKE) --no-print-directory $(FIX_HANDOFF) handoff-sdc-check-bad

.PHONY: fix-handoff-files handoff-fix handoff-sdc-check-fix handoff-sdc-check-bad-fix
