# ============================================================================
# checks.mk : own checks of release 1.6
# ============================================================================

# ----------------------------------------------------------------------------
# Top level at twelve test angles
# ----------------------------------------------------------------------------
# The bench cannot override a parameter of the top, so fix/angles_tb.sv
# builds the whole RTL at N_ANGLES = 12 and checks the derotation at every
# phase word against the coefficient formula. fix-angles runs it on release
# 1.6's sources, and fix-angles-bad on release 1.5's, where the partitions
# keep 20 angles and it must fail.
FIX_ANGLES      = $(FIX)/angles
FIX_ANGLE_CELLS = $(FIX_ANGLES)/liberty_cells.v

$(FIX_ANGLE_CELLS): tools/checks.mk
	@mkdir -p $(@D)
	@$(CELL_MODEL_RUN) $@ $(CHECK_LIBS)
	@sed -i '1i // liberty_cells.v : written by fix/checks.mk from the slow-corner Liberty' $@

# $(call fix_angles,SOURCES,DIR): one run on a copy of the sources, which
# sets status; its log is DIR/sim.log
fix_angles = mkdir -p $(2); \
	printf '%s\n' $(addprefix $(1)/,$(call json_files,$(1)/design.json) rtl/macros/fakeregfile_64x64.v) \
	  $(FIX_ANGLE_CELLS) checks/cell_models.v fix/angles_tb.sv > $(2)/files.f; \
	$(CHECK_SIM) -f $(2)/files.f --top angles_tb > $(2)/sim.log 2>&1; status=$$?; \
	grep '^angles:' $(2)/sim.log || { tail -5 $(2)/sim.log; echo "angles: no verdict"; }

fix-angles: $(FIX)/design.json $(FIX_ANGLE_CELLS) fix/angles_tb.sv
	@$(call fix_angles,$(FIX_SRC),$(FIX_ANGLES)/fix); \
	[ $$status -eq 0 ] && grep -q '^angles: PASS' $(FIX_ANGLES)/fix/sim.log \
	  || { grep -m 5 '^error:' $(FIX_ANGLES)/fix/sim.log; exit 1; }

# A verdict of FAIL is needed, so that a run that stops early or does not
# compile never counts as the expected miss.
fix-angles-bad: $(METAL)/design.json $(FIX_ANGLE_CELLS) fix/angles_tb.sv
	@$(call fix_angles,$(METAL_SRC),$(FIX_ANGLES)/metal); \
	if [ $$status -ne 0 ] && grep -q '^angles: FAIL, [0-9]* errors' $(FIX_ANGLES)/metal/sim.log; then \
	  echo "fix-angles fails on release 1.5's sources, as it must"; \
	else echo "CHECK FAIL fix-angles did not fail on release 1.5's sources"; exit 1; fi

.PHONY: fix-angles fix-angles-bad

# ----------------------------------------------------------------------------
# Proof of the controller's surviving mutant
# ----------------------------------------------------------------------------
# The top's mutant check of release 1.6 leaves the mutant that holds bit 0
# of drain_count at 0 in the compare that lowers bist_active alive. The
# proof shows the BIST controller with that edit equal to release 1.6's at
# every output and register from any common state; the bad proof, bit 1
# held at 0, must fail.
fix-mutant-proof: $(FIX)/design.json checks/mutant_proof.py
	@python3 checks/mutant_proof.py --set fix --rtl-root $(FIX_SRC) --output $(FIX)/mutant_proof

fix-mutant-proof-bad: $(FIX)/design.json checks/mutant_proof.py
	@caught=0; expected=1; \
	python3 checks/mutant_proof.py --set fix --bad --rtl-root $(FIX_SRC) --output $(FIX)/mutant_proof_bad && caught=1; \
	$(call verdict_bad,fix-mutant-proof,bit 1 of drain_count held at 0)

.PHONY: fix-mutant-proof fix-mutant-proof-bad

# ----------------------------------------------------------------------------
# Bench test of tdo under trst_n, on a faulty TAP
# ----------------------------------------------------------------------------
# The bench's tdo_reset test and its check of tdo while trst_n is low must
# fail on release 1.6's sources with fix/tdo_reset_fault.patch, which drops
# the assignment that clears tdo in the reset branch of cpr_tap.v. The bench
# runs through the sign-off command on a design file that names the faulty
# copy of cpr_tap.v; both tdo_reset messages are needed, so that a run that
# fails for another reason never counts as the expected miss.
FIX_TDO_BAD = $(FIX)/tdo_reset_bad

fix-tdo-reset-bad: $(FIX)/design.json fix/tdo_reset_fault.patch
	@rm -rf $(FIX_TDO_BAD); mkdir -p $(FIX_TDO_BAD)/rtl
	@cp $(FIX_SRC)/rtl/cpr_tap.v $(FIX_TDO_BAD)/rtl/
	@patch -s -p1 -d $(FIX_TDO_BAD) < fix/tdo_reset_fault.patch \
	  || { echo "CHECK FAIL fix/tdo_reset_fault.patch does not apply"; exit 1; }
	@sed 's|"$(FIX_SRC)/rtl/cpr_tap.v"|"$(FIX_TDO_BAD)/rtl/cpr_tap.v"|' $(FIX)/design.json > $(FIX_TDO_BAD)/design.json
	@grep -q '"$(FIX_TDO_BAD)/rtl/cpr_tap.v"' $(FIX_TDO_BAD)/design.json \
	  || { echo "CHECK FAIL the design file does not name the faulty cpr_tap.v"; exit 1; }
	@printf 'kind = "block"\nkit = "asap7"\ndesign = "%s"\n\n[[macro]]\nname = "fakeregfile_64x64"\nmodel = ["rtl/macros/fakeregfile_64x64.v"]\n' \
	  $(FIX_TDO_BAD)/design.json > $(FIX_TDO_BAD)/slioch_cpr_fix.toml
	@signoff run $(FIX_TDO_BAD)/slioch_cpr_fix.toml --only bench -j $(THREADS) --out $(FIX_TDO_BAD)/signoff \
	  > $(FIX_TDO_BAD)/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) +bench|^SIGNOFF' $(FIX_TDO_BAD)/signoff.log; \
	grep -h '^ERROR.*tdo' $(FIX_TDO_BAD)/signoff/bench/run.*.log | head -5; \
	caught=0; expected=3; \
	[ $$status -ne 0 ] && grep -q '^FAIL *bench' $(FIX_TDO_BAD)/signoff.log && caught=$$((caught + 1)); \
	grep -q 'tdo is 1 0.5 ns after trst_n fell in Shift-DR with tck stopped' $(FIX_TDO_BAD)/signoff/bench/run.*tdo_reset*.log \
	  && caught=$$((caught + 1)); \
	grep -q 'tdo is 1 0.5 ns after trst_n fell in Shift-IR with tck running' $(FIX_TDO_BAD)/signoff/bench/run.*tdo_reset*.log \
	  && caught=$$((caught + 1)); \
	$(call verdict_bad,fix-bench,a TAP whose trst_n leaves tdo as it was)

.PHONY: fix-tdo-reset-bad
