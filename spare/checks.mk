# ============================================================================
# checks.mk : own checks of release 1.4
# ============================================================================

# ----------------------------------------------------------------------------
# Spare distance and spare list
# ----------------------------------------------------------------------------
# Both read the final DEF, netlist and islands.json of each level, and never
# rebuild them. The bad run moves the islands that serve one register of
# SPARE_BAD_UNIT_LEVEL by 60 um in a copy of the DEF, and passes only where
# the check fails on that unit alone.
SPARE_DISTANCE = $(SPARE)/distance
SPARE_RAM_LEF  = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

SPARE_CLOCKS_$(PARTITION) = clk
SPARE_CLOCKS_$(TOP)       = clk rp_clk tck

SPARE_BAD_UNIT_$(PARTITION) = SRAM BIST multiplexers and comparators
SPARE_BAD_UNIT_$(TOP)       = TAP
SPARE_BAD_MOVE_UM           = 60

# $(call spare_distance,LEVEL,DEF,OPTIONS)
spare_distance = python3 checks/spare_distance.py --level $(1) --def $(2) --netlist build/$(1)_spare/final.v \
  --islands build/$(1)_spare/islands.json --units spare/units.toml $(addprefix --lef ,$(SPARE_LEFS) $(SPARE_RAM_LEF)) \
  $(if $(filter $(TOP),$(1)),--lef $(SP_BUILD)/$(PARTITION).lef) $(addprefix --clock ,$(SPARE_CLOCKS_$(1))) $(3)

spare-distance:
	@mkdir -p $(SPARE_DISTANCE); failed=0; \
	$(foreach level,$(PARTITION) $(TOP),\
	  $(call spare_distance,$(level),build/$(level)_spare/final.def,) | tee $(SPARE_DISTANCE)/$(level).log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1;) \
	exit $$failed

spare-distance-bad:
	@mkdir -p $(SPARE_DISTANCE); caught=0; expected=2; \
	$(foreach level,$(PARTITION) $(TOP),\
	  moved=$(SPARE_DISTANCE)/$(level)_moved.def; log=$(SPARE_DISTANCE)/$(level)_moved.log; \
	  $(call spare_distance,$(level),build/$(level)_spare/final.def,\
	    --move-unit '$(SPARE_BAD_UNIT_$(level))' --move-um $(SPARE_BAD_MOVE_UM) --moved-def $$moved) || exit 1; \
	  $(call spare_distance,$(level),$$moved,) > $$log 2>&1; status=$$?; \
	  grep ': FAIL$$\|^CHECK' $$log; \
	  [ $$status -eq 1 ] && [ $$(grep -c ': FAIL$$' $$log) -eq 1 ] && grep -q '^CHECK FAIL spare distance' $$log \
	    && grep -qE '^spare distance: unit $(SPARE_BAD_UNIT_$(level)) +(control|other) .*: FAIL$$' $$log \
	    && caught=$$((caught + 1));) \
	$(call verdict_bad,spare-distance,islands moved from a control unit at each level)

# The list goes to the hand-off only from a layout that passes the check.
spare-list:
	@mkdir -p $(SPARE_DISTANCE); failed=0; \
	$(foreach level,$(PARTITION) $(TOP),\
	  list=$(SPARE_DISTANCE)/$(level)_spare_list.csv; \
	  $(call spare_distance,$(level),build/$(level)_spare/final.def,--list $$list) > $(SPARE_DISTANCE)/$(level)_list.log 2>&1 \
	    || { failed=1; rm -f $$list; grep ': FAIL$$\|cannot run' $(SPARE_DISTANCE)/$(level)_list.log; }; \
	  grep '^CHECK\|listed in' $(SPARE_DISTANCE)/$(level)_list.log;) \
	exit $$failed

.PHONY: spare-distance spare-distance-bad spare-list

# ----------------------------------------------------------------------------
# Own checks of the release
# ----------------------------------------------------------------------------
# Release 1.3's settings (GRADE=lp) on release 1.4's sources, layouts and
# sign-off runs. The revision is unchanged, so ID reads 0x4350_5202.
SPARE_CHECK_SETTINGS = \
  GRADE=lp \
  CHECKS_BUILD=$(SPARE)/checks \
  CHECK_TOP_RTL="$(if $(wildcard $(SPARE)/design.json),$(call json_files,$(SPARE)/design.json))" \
  CHECK_TOP_BUILD=$(ST_BUILD) \
  CHECK_TOP_ID=43505202 \
  CHECK_PARTITION_BUILD=$(SP_BUILD) \
  HIERARCHY_BUILD=$(SPARE)/checks/hierarchy \
  HIERARCHY_TOP_SIGNOFF=$(TOP)_spare \
  HIERARCHY_PARTITION_SIGNOFF=$(PARTITION)_spare \
  HIERARCHY_MODES="func shift mbist" \
  SCAN_BREAK_LEVEL=$(TOP) \
  SCAN_BREAK=32 \
  SCAN_OFF_CHAIN='spare*_dff*' \
  SCAN_OFF_CHAIN_REASON="spare flops have their clock, data, scan input and scan enable tied low; a later metal-only change that uses one stitches it"

spare_checks = failed=0; \
	[ -f $(SPARE)/design.json ] || { echo "spare checks: $(SPARE)/design.json is missing (make spare-src)"; exit 1; }; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(SPARE_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

spare-own-checks: $(SP_BUILD)/scan_chains.txt $(ST_BUILD)/scan_chains.txt
	@$(call spare_checks,own-checks hierarchy-checks)

spare-own-checks-bad: $(SP_BUILD)/scan_chains.txt $(ST_BUILD)/scan_chains.txt
	@$(call spare_checks,own-checks-bad hierarchy-checks-bad)

.PHONY: spare-own-checks spare-own-checks-bad
