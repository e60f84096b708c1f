# ============================================================================
# test.mk : scan, test port and BIST views of the hand-off
# ============================================================================

HANDOFF_TEST     ?= $(HANDOFF)/test

# The layouts made with GRADE lp (releases 1.3 and 1.4) hold RVT cells too.
HANDOFF_TEST_RVT ?= $(filter lp,$(GRADE))

HANDOFF_TEST_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(if $(HANDOFF_TEST_RVT),asap7sc7p5t_28_R_1x_220121a.lef) \
  fakeregfile_64x64.lef) $(HANDOFF_PARTITION_BUILD)/cpr_subcarrier.lef
HANDOFF_TEST_FINAL = $(foreach level,$(LEVELS),$(call handoff_build,$(level))/final.def \
  $(call handoff_build,$(level))/final.v $(call handoff_build,$(level))/scan_chains.txt)

# A speed grade's BIST run goes beside its hand-off, apart from release
# 1.1's.
HANDOFF_TEST_SIM = $(if $(GRADE),$(HANDOFF_LOGS)/mbist_timing,$(CHECKS_BUILD)/mbist_timing)

# Test access port RTL from which the view takes the instructions and
# IDCODE. A release that changes IDCODE names its own patched copy.
HANDOFF_TEST_TAP_RTL ?= rtl/cpr_tap.v

# BIST controller RTL from which the view takes the March C- sequence
HANDOFF_TEST_MBIST_RTL ?= rtl/cpr_mbist.v

.PHONY: handoff-test

# The view reads the routed layouts as they stand and never rebuilds them,
# so a level that is not routed fails here. Scan flops that SCAN_OFF_CHAIN
# names (checks/checks.mk) stay off the chains if their inputs are tied low,
# and the top's SCAN_FLAG_FLOP if its scan enable and scan input are.
handoff-test: $(CHECK_CELLS) handoff/test_view.py handoff/mbist_timing_tb.sv checks/mbist_netlist_tb.sv
	@for file in $(HANDOFF_TEST_FINAL); do \
	  [ -f $$file ] || { echo "handoff-test: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_TEST_SIM); \
	printf '%s\n' $(CHECK_MODELS) $(call handoff_build,$(PARTITION))/final.v $(HANDOFF_TOP_BUILD)/final.v \
	  checks/mbist_netlist_tb.sv handoff/mbist_timing_tb.sv > $(HANDOFF_TEST_SIM)/files.f; \
	$(CHECK_SIM) -f $(HANDOFF_TEST_SIM)/files.f --top mbist_timing_tb > $(HANDOFF_TEST_SIM)/sim.log 2>&1 \
	  || { tail -20 $(HANDOFF_TEST_SIM)/sim.log; exit 1; }; \
	grep '^memory BIST\|^mbist timing' $(HANDOFF_TEST_SIM)/sim.log
	@python3 handoff/test_view.py --out $(HANDOFF_TEST) $(addprefix --lef ,$(HANDOFF_TEST_LEFS)) \
	  --cells $(CHECK_CELLS) --mbist-log $(HANDOFF_TEST_SIM)/sim.log$(if $(scan_off_chain), $(scan_off_chain)) \
	  $(scan_flag) --tap-rtl $(HANDOFF_TEST_TAP_RTL) --mbist-rtl $(HANDOFF_TEST_MBIST_RTL) $(foreach level,$(LEVELS),--folder $(level)=$(call handoff_build,$(level)))
