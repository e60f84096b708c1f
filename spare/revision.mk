# ============================================================================
# revision.mk : revision check of release 1.4's top
# ============================================================================
# Each of the twelve revision bits (ID[7:0] and IDCODE[31:28]) has its net
# moved to the other cell of its tie pair in a copy of the top's netlist,
# and an ID read and an IDCODE scan of the copy must return exactly that
# bit changed. The partitions are stubs with their outputs at 0.

REVISION          = $(SPARE)/revision
REVISION_NETLIST ?= $(ST_BUILD)/final.v
REVISION_CELLS    = $(REVISION)/liberty_cells.v
REVISION_ID      ?= 43505202
REVISION_IDCODE  ?= 10001001

# Bit whose loads the bad input ties to a constant
REVISION_FOLD    ?= ID[0]

$(REVISION_CELLS): tools/checks.mk
	@mkdir -p $(@D)
	@$(CELL_MODEL_RUN) $@ $(filter-out %fakeregfile_64x64.lib,$(LP_SLOW_LIBS))
	@sed -i '1i // liberty_cells.v : written by spare/revision.mk from the slow-corner Liberty' $@

revision_run = python3 checks/revision_check.py --netlist $(REVISION_NETLIST) --sim "$(CHECK_SIM)" \
  --partition-rtl $(SPARE_SRC)/rtl/$(PARTITION).v --model $(REVISION_CELLS) --model checks/cell_models.v \
  --id $(REVISION_ID) --idcode $(REVISION_IDCODE) --jobs 4

# ----------------------------------------------------------------------------
# Check and bad input
# ----------------------------------------------------------------------------
spare-revision: $(REVISION_CELLS) checks/revision_check.py checks/revision_tb.sv
	@$(revision_run) --work $(REVISION)/moved

# The bad input must fail on the folded bit alone, so that a crash or any
# other miss never counts as the expected failure.
spare-revision-bad: $(REVISION_CELLS) checks/revision_check.py checks/revision_tb.sv
	@$(revision_run) --work $(REVISION)/folded --fold '$(REVISION_FOLD)' > $(REVISION)/folded.log 2>&1; \
	status=$$?; cat $(REVISION)/folded.log; \
	if [ $$status -eq 1 ] && grep -qxF 'CHECK FAIL revision: 1 of 12 bits wrong ($(REVISION_FOLD))' $(REVISION)/folded.log; \
	then echo "spare-revision fails on a folded $(REVISION_FOLD), as it must"; \
	else echo "CHECK FAIL spare-revision did not fail on the folded $(REVISION_FOLD) alone"; exit 1; fi

.PHONY: spare-revision spare-revision-bad
