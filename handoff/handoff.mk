# ============================================================================
# handoff.mk : self-contained hand-off SDC of every level, mode and corner
# ============================================================================

HANDOFF_SDC_DIR ?= build/handoff/sdc
HANDOFF_LOGS    ?= build/handoff_logs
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

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
# $(call handoff_sdc_rule,LEVEL,MODE,CORNER): each file reads the level's
# layout, the parasitics of its whole sign-off run and the constraints of
# its mode. The test modes take the port references of the functional
# file of the same corner.
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1).$(2).$(3).sdc: handoff/write_sdc.tcl flow/common/platform.tcl \
  build/$(1)/final.def build/signoff/$(1)/report.json build/signoff/$(1)/parasitics/$(call handoff_tag,$(3)).spef \
  constraints/$(1).$(2).sdc constraints/$(1).sdc constraints/derates.sdc constraints/drivers.sdc \
  $(if $(filter slioch_cpr,$(1)),build/cpr_subcarrier/cpr_subcarrier.lef build/cpr_subcarrier/cpr_subcarrier_$(3).lib) \
  $(if $(filter func,$(2)),,$(HANDOFF_SDC_DIR)/$(1).func.$(3).sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	  $(HANDOFF_OPENROAD) handoff/write_sdc.tcl > $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log; exit 1; }
	@grep -h '^handoff sdc:' $(HANDOFF_LOGS)/write_$(1).$(2).$(3).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDC_FILES)

# ----------------------------------------------------------------------------
# Check in a clean timing session
# ----------------------------------------------------------------------------
# Every file is read in sta with the netlist, the parasitics of the sign-off
# run, the partition's timing view at the top and the kit's Liberty, and its
# worst setup and hold slack must be within 1 ps of the sign-off report.
# Every file is checked even after a failure.
handoff-sdc-check: $(HANDOFF_SDC_FILES) handoff/check_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS); failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_$$level.$$mode.$$corner.log; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	    $(HANDOFF_STA) handoff/check_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -h '^\(PASS\|FAIL\)' $$log || { tail -5 $$log; failed=1; }; \
	done; done; done; \
	if [ $$failed -eq 0 ]; then echo "handoff sdc check: every figure within 1 ps of sign-off"; \
	else echo "handoff sdc check: FAIL"; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the files in which the top's functional clock at SS runs at
# 1.1 ns must fail the check. It passes only where the check itself says
# FAIL for that file, so a crash or a missing input does not count. The
# copy keeps the dates of the originals, so that nothing is written again.
HANDOFF_BAD = $(HANDOFF_LOGS)/bad

handoff-sdc-check-bad: $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/sdc
	@cp -p $(HANDOFF_SDC_FILES) $(HANDOFF_BAD)/sdc/
	@sed -i 's/^create_clock -name clk -period 1000\.000000 /create_clock -name clk -period 1100.000000 /' \
	  $(HANDOFF_BAD)/sdc/slioch_cpr.func.ss.sdc
	@grep -q 'period 1100' $(HANDOFF_BAD)/sdc/slioch_cpr.func.ss.sdc || { echo "no clock period to change"; exit 1; }
	@touch -r $(HANDOFF_SDC_DIR)/slioch_cpr.func.ss.sdc $(HANDOFF_BAD)/sdc/slioch_cpr.func.ss.sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc-check \
	  HANDOFF_SDC_DIR=$(HANDOFF_BAD)/sdc HANDOFF_LOGS=$(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; \
	grep -h '^\(PASS\|FAIL\|handoff\)' $(HANDOFF_BAD)/check.log; \
	grep -q '^FAIL: slioch_cpr *func *SS setup' $(HANDOFF_BAD)/check.log \
	  && echo "handoff sdc check fails on a changed clock period, as it must" \
	  || { echo "handoff sdc check did not fail on a changed clock period"; exit 1; }
