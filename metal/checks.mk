# ============================================================================
# checks.mk : own checks of release 1.5
# ============================================================================

METAL_TAP_RTL = $(or $(filter %/cpr_tap.v,$(METAL_TOP_RTL)),$(METAL_SRC)/rtl/cpr_tap.v)

# ----------------------------------------------------------------------------
# Flag flop
# ----------------------------------------------------------------------------
# The flag flop (METAL_FLAG_FLOP) is a spare flop in use, with its clock on
# a clk leaf and its data on logic, so the scan check and the test view
# name it apart from the unused spares. The hand-off passes METAL_TEST_VIEW
# to its test view, with the release's test access port RTL.
METAL_FLAG_SETTINGS = SCAN_FLAG_FLOP=$(METAL_FLAG_FLOP) SCAN_FLAG_REASON="$(METAL_FLAG_REASON)"
METAL_TEST_VIEW     = $(METAL_FLAG_SETTINGS) HANDOFF_TEST_TAP_RTL=$(METAL_TAP_RTL)

# ----------------------------------------------------------------------------
# Own checks of the release
# ----------------------------------------------------------------------------
# Release 1.3's settings (GRADE=lp) on release 1.5's sources and top layout,
# with release 1.4's partition. ID reads 0x4350_5203 and IDCODE
# 0x2000_1001.
METAL_CHECK_SETTINGS = \
  GRADE=lp \
  CHECKS_BUILD=$(METAL)/checks \
  CHECK_TOP_RTL="$(METAL_TOP_RTL)" \
  CHECK_TOP_BUILD=$(MT_BUILD) \
  CHECK_TOP_ID=43505203 \
  CHECK_TOP_IDCODE=20001001 \
  CHECK_PARTITION_BUILD=$(SP_BUILD) \
  HIERARCHY_BUILD=$(METAL)/checks/hierarchy \
  HIERARCHY_TOP_SIGNOFF=$(TOP)_metal \
  HIERARCHY_PARTITION_SIGNOFF=$(PARTITION)_spare \
  HIERARCHY_MODES="func shift mbist" \
  SCAN_BREAK_LEVEL=$(TOP) \
  SCAN_BREAK=32 \
  SCAN_OFF_CHAIN='spare*_dff*' \
  SCAN_OFF_CHAIN_REASON="unused spare flops have their clock, data, scan input and scan enable tied low" \
  $(METAL_TEST_VIEW)

# The layout is read as it stands, so a missing file fails here.
metal_checks = failed=0; \
	[ -f $(METAL)/design.json ] || { echo "metal checks: $(METAL)/design.json is missing (make metal-src)"; exit 1; }; \
	[ -n "$(METAL_FLAG_FLOP)" ] && [ -n "$(METAL_FLAG_REASON)" ] \
	  || { echo "metal checks: METAL_FLAG_FLOP and METAL_FLAG_REASON must be set"; exit 1; }; \
	for file in final.v final.def scan_chains.txt; do \
	  [ -f $(MT_BUILD)/$$file ] || { echo "metal checks: $(MT_BUILD)/$$file is missing"; exit 1; }; \
	done; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(METAL_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

metal-own-checks: $(SP_BUILD)/scan_chains.txt
	@$(call metal_checks,own-checks hierarchy-checks)

metal-own-checks-bad: $(SP_BUILD)/scan_chains.txt
	@$(call metal_checks,own-checks-bad hierarchy-checks-bad metal-flag-bad)

.PHONY: metal-own-checks metal-own-checks-bad

# ----------------------------------------------------------------------------
# Flag flop on the scan enable
# ----------------------------------------------------------------------------
# Runs in the make of metal_checks. A copy of the top's layout has the flag
# flop's scan enable on the port net scan_en, and the scan-structure check
# and the test view must each fail on the flag alone. The structure check
# must also fail on the release's own netlist without the flag's name.
METAL_FLAG_BAD         = $(CHECKS_BUILD)/flag_bad
METAL_SCAN_ENABLE      = scan_en
METAL_FLAG_STRUCTURE   = python3 checks/scan_chains.py --cells $(CHECK_CELLS) --top $(TOP) \
  --record $(PARTITION)=$(SC_RECORD) --record $(TOP)=$(TL_RECORD) $(scan_off_chain)
METAL_STRUCTURE_FAULTS = 'not tied low\|is on no chain\|is on a chain\|not a scan flop\|broken:\|differs\|no recorded order'

metal-flag-bad: $(CHECK_CELLS)
	@dir=$(METAL_FLAG_BAD); rm -rf $$dir; mkdir -p $$dir; caught=0; expected=3; \
	[ -n "$(SCAN_FLAG_FLOP)" ] || { echo "metal-flag-bad: SCAN_FLAG_FLOP is empty"; exit 1; }; \
	python3 handoff/test_view.py --folder $(TOP)=$(CHECK_TOP_BUILD) $(scan_flag) \
	  --rewire SE=$(METAL_SCAN_ENABLE) --rewired $$dir/layout || exit 1; \
	\
	$(METAL_FLAG_STRUCTURE) $(scan_flag) --netlist $$dir/layout/final.v --netlist $(CHECK_PARTITION_BUILD)/final.v \
	  > $$dir/structure.log 2>&1; status=$$?; \
	grep $(METAL_STRUCTURE_FAULTS) $$dir/structure.log; \
	[ $$status -eq 1 ] && [ $$(grep -c $(METAL_STRUCTURE_FAULTS) $$dir/structure.log) -eq 1 ] \
	  && grep -q '^scan structure: flag flop $(SCAN_FLAG_FLOP) is off the chains, but SE is not tied low$$' \
	  $$dir/structure.log && caught=$$((caught + 1)); \
	\
	$(METAL_FLAG_STRUCTURE) --netlist $(CHECK_TOP_BUILD)/final.v --netlist $(CHECK_PARTITION_BUILD)/final.v \
	  > $$dir/unnamed.log 2>&1; status=$$?; \
	grep $(METAL_STRUCTURE_FAULTS) $$dir/unnamed.log; \
	[ $$status -eq 1 ] && [ $$(grep -c $(METAL_STRUCTURE_FAULTS) $$dir/unnamed.log) -eq 1 ] \
	  && grep -q '^scan structure: $(SCAN_FLAG_FLOP) \(matches\|is on no chain\)' $$dir/unnamed.log \
	  && caught=$$((caught + 1)); \
	\
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-test HANDOFF_TOP_SOURCE=grade \
	  HANDOFF=$$dir/handoff HANDOFF_PARTITION_BUILD=$(CHECK_PARTITION_BUILD) HANDOFF_TOP_BUILD=$$dir/layout \
	  > $$dir/test_view.log 2>&1; status=$$?; \
	grep '^test view: .*\(flag flop\|disagreements\|missing\)' $$dir/test_view.log || tail -5 $$dir/test_view.log; \
	[ $$status -ne 0 ] && grep -q '^test view: 1 disagreements, no view written' $$dir/test_view.log \
	  && grep -q '^test view: $(TOP): flag flop $(SCAN_FLAG_FLOP) is off the chains, but SE not tied low$$' \
	  $$dir/test_view.log && caught=$$((caught + 1)); \
	$(call verdict_bad,metal-flag-bad,the flag flop's scan enable on $(METAL_SCAN_ENABLE) and the flag not named)

.PHONY: metal-flag-bad
