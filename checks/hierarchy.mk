# ============================================================================
# hierarchy.mk : flat timing and skew across the hierarchy
# ============================================================================

# Both checks read the newest whole sign-off run of each level on its
# present layout (TOP_RUN and PARTITION_RUN name others) and run in sta,
# one corner a session. Each level's run is found by its sign-off name and
# the final DEF in CHECK_TOP_BUILD or CHECK_PARTITION_BUILD.
HIERARCHY_BUILD             = build/slioch_cpr/checks
HIERARCHY_TOP_SIGNOFF       = $(TOP)
HIERARCHY_PARTITION_SIGNOFF = $(PARTITION)$(G)
HIERARCHY_CORNERS           = SS FF
# Modes of the flat timing check; the skew check runs in func
HIERARCHY_MODES             = func
HIERARCHY_STA               = TOP_SIGNOFF=$(HIERARCHY_TOP_SIGNOFF) TOP_LAYOUT=$(CHECK_TOP_BUILD)/final.def \
  PARTITION_SIGNOFF=$(HIERARCHY_PARTITION_SIGNOFF) PARTITION_LAYOUT=$(CHECK_PARTITION_BUILD)/final.def \
  $(PIN_CMD) sta -no_splash -exit
HIERARCHY_FILES             = checks/flat_session.tcl constraints/slioch_cpr.func.sdc constraints/slioch_cpr.sdc \
  constraints/derates.sdc constraints/drivers.sdc

# $(call hierarchy_run,SCRIPT,NAME,MODES): every mode and corner in a
# session of its own, all at once, since each takes one core for minutes;
# the results are then printed in order. The check fails if any fails or
# ends without its verdict line.
hierarchy_run = mkdir -p $(HIERARCHY_BUILD); failed=0; \
	for mode in $(3); do for corner in $(HIERARCHY_CORNERS); do \
	  name=$(2)_$$corner; [ $$mode = func ] || name=$(2)_$${mode}_$$corner; \
	  ( CHECK_MODE=$$mode CORNER=$$corner REPORT=$(HIERARCHY_BUILD)/$$name.rpt \
	      $(HIERARCHY_STA) $(1) > $(HIERARCHY_BUILD)/$$name.log 2>&1; \
	    echo $$? > $(HIERARCHY_BUILD)/$$name.status ) & \
	done; done; wait; \
	for mode in $(3); do for corner in $(HIERARCHY_CORNERS); do \
	  name=$(2)_$$corner; [ $$mode = func ] || name=$(2)_$${mode}_$$corner; \
	  log=$(HIERARCHY_BUILD)/$$name.log; \
	  [ "$$(cat $(HIERARCHY_BUILD)/$$name.status 2>/dev/null)" = 0 ] || failed=1; \
	  grep -h '^\(PASS\|FAIL\)' $$log || { tail -5 $$log; failed=1; }; \
	done; done; exit $$failed

.PHONY: hierarchy-timing hierarchy-skew hierarchy-checks hierarchy-checks-bad

hierarchy-timing: checks/flat_timing.tcl $(HIERARCHY_FILES)
	@$(call hierarchy_run,checks/flat_timing.tcl,flat_timing,$(HIERARCHY_MODES))

hierarchy-skew: checks/hierarchy_skew.tcl $(HIERARCHY_FILES)
	@$(call hierarchy_run,checks/hierarchy_skew.tcl,hierarchy_skew,func)

hierarchy-checks: checks/flat_timing.tcl checks/hierarchy_skew.tcl $(HIERARCHY_FILES)
	@mkdir -p $(HIERARCHY_BUILD); failed=0; \
	( $(call hierarchy_run,checks/flat_timing.tcl,flat_timing,$(HIERARCHY_MODES)) ) > $(HIERARCHY_BUILD)/flat_timing.out 2>&1 & timing=$$!; \
	( $(call hierarchy_run,checks/hierarchy_skew.tcl,hierarchy_skew,func) ) > $(HIERARCHY_BUILD)/hierarchy_skew.out 2>&1 & skew=$$!; \
	wait $$timing || failed=1; wait $$skew || failed=1; \
	cat $(HIERARCHY_BUILD)/flat_timing.out $(HIERARCHY_BUILD)/hierarchy_skew.out; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on a layout that misses its target. Cells 60% slower
# on late paths break setup, and one partition's clock tree at three times
# its delay breaks the skew.
$(HIERARCHY_BUILD)/slow_cells.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' '# slow_cells.sdc : written by checks/hierarchy.mk' \
	  'set_timing_derate -late 1.6 -cell_delay' > $@

$(HIERARCHY_BUILD)/late_partition.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' '# late_partition.sdc : written by checks/hierarchy.mk' \
	  'set_timing_derate -clock -early -cell_delay 3.0 [get_cells u_sc3/clkbuf*]' \
	  'set_timing_derate -clock -late -cell_delay 3.0 [get_cells u_sc3/clkbuf*]' > $@

# A bad run passes only if the check itself says FAIL, so a crash or a
# missing input does not count as the failure sought.
hierarchy-checks-bad: $(HIERARCHY_BUILD)/slow_cells.sdc $(HIERARCHY_BUILD)/late_partition.sdc
	@mkdir -p $(HIERARCHY_BUILD)/bad; wrong=0; \
	EXTRA_SDC=$(HIERARCHY_BUILD)/slow_cells.sdc CORNER=SS REPORT=$(HIERARCHY_BUILD)/bad/flat_timing_SS.rpt \
	  $(HIERARCHY_STA) checks/flat_timing.tcl > $(HIERARCHY_BUILD)/bad/flat_timing_SS.log 2>&1; \
	grep -h '^\(PASS\|FAIL\)' $(HIERARCHY_BUILD)/bad/flat_timing_SS.log; \
	grep -q '^FAIL: flat timing' $(HIERARCHY_BUILD)/bad/flat_timing_SS.log || { echo "flat timing did not fail on slow cells"; wrong=1; }; \
	EXTRA_SDC=$(HIERARCHY_BUILD)/late_partition.sdc CORNER=SS REPORT=$(HIERARCHY_BUILD)/bad/hierarchy_skew_SS.rpt \
	  $(HIERARCHY_STA) checks/hierarchy_skew.tcl > $(HIERARCHY_BUILD)/bad/hierarchy_skew_SS.log 2>&1; \
	grep -h '^\(PASS\|FAIL\)' $(HIERARCHY_BUILD)/bad/hierarchy_skew_SS.log; \
	grep -q '^FAIL: hierarchy skew' $(HIERARCHY_BUILD)/bad/hierarchy_skew_SS.log || { echo "hierarchy skew did not fail on a late partition"; wrong=1; }; \
	[ $$wrong -eq 0 ] && echo "both checks fail on their bad inputs, as they must"
