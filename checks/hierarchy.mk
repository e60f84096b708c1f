# ============================================================================
# hierarchy.mk : flat timing and skew across the hierarchy
# ============================================================================

# Both checks read the newest whole sign-off run of each level on its
# present layout (TOP_RUN and PARTITION_RUN name others) and run in sta,
# one corner a session.
HIERARCHY_BUILD   = build/slioch_cpr/checks
HIERARCHY_ENV     =
HIERARCHY_CORNERS = SS FF
HIERARCHY_STA     = $(PIN_CMD) sta -no_splash -exit
HIERARCHY_FILES   = checks/flat_session.tcl constraints/slioch_cpr.func.sdc constraints/slioch_cpr.sdc \
  constraints/derates.sdc constraints/drivers.sdc

# $(call hierarchy_run,SCRIPT,NAME): each corner in turn; the check fails
# if any corner fails, and every corner is still run.
hierarchy_run = mkdir -p $(HIERARCHY_BUILD); failed=0; \
	for corner in $(HIERARCHY_CORNERS); do \
	  log=$(HIERARCHY_BUILD)/$(2)_$$corner.log; \
	  $(HIERARCHY_ENV) CORNER=$$corner REPORT=$(HIERARCHY_BUILD)/$(2)_$$corner.rpt \
	    $(HIERARCHY_STA) $(1) > $$log 2>&1 || failed=1; \
	  grep -h '^\(PASS\|FAIL\)' $$log || { tail -5 $$log; failed=1; }; \
	done; exit $$failed

.PHONY: hierarchy-timing hierarchy-skew hierarchy-checks hierarchy-checks-bad

hierarchy-timing: checks/flat_timing.tcl $(HIERARCHY_FILES)
	@$(call hierarchy_run,checks/flat_timing.tcl,flat_timing)

hierarchy-skew: checks/hierarchy_skew.tcl $(HIERARCHY_FILES)
	@$(call hierarchy_run,checks/hierarchy_skew.tcl,hierarchy_skew)

hierarchy-checks:
	@failed=0; \
	$(MAKE) --no-print-directory hierarchy-timing || failed=1; \
	$(MAKE) --no-print-directory hierarchy-skew || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on a layout that misses its target. Cells 60% slower
# on late paths break setup, and 200 ps more in the root of one
# partition's clock tree breaks the skew.
$(HIERARCHY_BUILD)/slow_cells.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' '# slow_cells.sdc : written by checks/hierarchy.mk' \
	  'set_timing_derate -late 1.6 -cell_delay' > $@

$(HIERARCHY_BUILD)/late_partition.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' '# late_partition.sdc : written by checks/hierarchy.mk' \
	  'foreach pin [get_pins -of_objects [get_nets u_sc3/clk] -filter "direction == input"] {' \
	  '  set cell [get_cells -of_objects $$pin]' \
	  '  set_annotated_delay -cell -from $$pin -to [get_pins -of_objects $$cell -filter "direction == output"] 200' \
	  '}' > $@

hierarchy-checks-bad: $(HIERARCHY_BUILD)/slow_cells.sdc $(HIERARCHY_BUILD)/late_partition.sdc
	@passed=0; \
	if $(MAKE) --no-print-directory hierarchy-timing HIERARCHY_CORNERS=SS HIERARCHY_BUILD=$(HIERARCHY_BUILD)/bad \
	     HIERARCHY_ENV='EXTRA_SDC=$(HIERARCHY_BUILD)/slow_cells.sdc'; then \
	  echo "flat timing passed with slow cells"; passed=1; \
	fi; \
	if $(MAKE) --no-print-directory hierarchy-skew HIERARCHY_CORNERS=SS HIERARCHY_BUILD=$(HIERARCHY_BUILD)/bad \
	     HIERARCHY_ENV='EXTRA_SDC=$(HIERARCHY_BUILD)/late_partition.sdc'; then \
	  echo "hierarchy skew passed with a late partition"; passed=1; \
	fi; \
	[ $$passed -eq 0 ] && echo "both checks fail on their bad inputs, as they must"
