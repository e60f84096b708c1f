# ============================================================================
# checks.mk : own checks of the unwrap monitor ECO
# ============================================================================

WRAP_CHECKS = $(ECO_BUILD)/checks
ECO_MONITOR = $(ECO_SRC)/rtl/cpr_unwrap_monitor.v
WRAP_BENCH  = eco/monitor_wrap_tb.sv

.PHONY: eco-check-wrap eco-check-wrap-bad

# ----------------------------------------------------------------------------
# Counter wrap
# ----------------------------------------------------------------------------
# The patched monitor alone, counted past 0xFFFF. The top testbench cannot
# reach the wrap within its time.
eco-check-wrap: $(ECO_BUILD)/design.json $(WRAP_BENCH)
	@failed=0; \
	$(call check_sim,$(WRAP_CHECKS)/wrap,monitor_wrap_tb,$(ECO_MONITOR) $(WRAP_BENCH),) || failed=1; \
	grep '^counts\|^CHECK' $(WRAP_CHECKS)/wrap/sim.log || tail -5 $(WRAP_CHECKS)/wrap/sim.log; \
	$(call verdict,eco-check-wrap)

# A copy whose three counters stop at 0xFFFF must fail. The copy is checked
# first, so that a changed monitor that the edit no longer matches stops
# here instead of passing as a caught fault.
eco-check-wrap-bad: $(ECO_BUILD)/design.json $(WRAP_BENCH)
	@dir=$(WRAP_CHECKS)/wrap_bad; mkdir -p $$dir; caught=0; expected=1; \
	sed "s/\([a-z]*_q\) <= \1 + 16'h0001;/\1 <= (\1 == 16'hFFFF) ? \1 : \1 + 16'h0001;/" \
	  $(ECO_MONITOR) > $$dir/cpr_unwrap_monitor.v; \
	[ $$(grep -c "== 16'hFFFF" $$dir/cpr_unwrap_monitor.v) -eq 3 ] \
	  || { echo "eco-check-wrap-bad: the copy does not hold three stopping counters"; exit 1; }; \
	$(call check_sim_fails,$$dir,monitor_wrap_tb,$$dir/cpr_unwrap_monitor.v $(WRAP_BENCH),) && caught=1; \
	grep '^counts\|^CHECK' $$dir/sim.log; \
	$(call verdict_bad,eco-check-wrap,counters that stop at 0xFFFF)
