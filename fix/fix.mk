# ============================================================================
# fix.mk : release 1.6, repairs of the top by change order
# ============================================================================

FIX       = build/fix
FIX_SRC   = $(FIX)/src
FX_BUILD  = build/$(TOP)_fix
FX_START  = $(MT_BUILD)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.5's patched copy with fix/rtl.patch applied, then the bench
# patch. The design file leads to the copy and keeps release 1.3's
# constraints.
FIX_COPY    = rtl tb model tests constraints design.json
FIX_PATCHES = fix/rtl.patch $(wildcard fix/tb.patch)

$(eval $(call stage_inputs,fix,src,$(METAL)/src.inputs.sha $(FIX_PATCHES) spare/spare_config.py \
  eco/design_file.py,$(FIX_COPY)))
$(FIX)/src.inputs.sha: $(METAL)/design.json

$(FIX)/design.json: $(FIX)/src.inputs.sha
	@rm -rf $(FIX_SRC)
	@mkdir -p $(FIX_SRC)
	@cp -r $(addprefix $(METAL_SRC)/,$(FIX_COPY)) $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
	  patch -s -p1 -d $(FIX_SRC) < $$patch || { echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@ln -s .. $(FIX_SRC)/build
	@python3 eco/design_file.py $(FIX_SRC)/design.json $(FIX_SRC) > $(FIX)/design_copy.json
	@python3 spare/spare_config.py --design $(FIX)/design_copy.json $(FIX_SRC) > $@.new
	@mv $@.new $@
	@echo "fix: sources of release 1.6 in $(FIX_SRC) ($(notdir $(FIX_PATCHES)))"

fix-src: $(FIX)/design.json

.PHONY: fix-src

# ----------------------------------------------------------------------------
# Synthesis of the top
# ----------------------------------------------------------------------------
# Release 1.5's script, libraries, constraints and black boxes on the
# patched sources, and the partition instances named as the hardened cell,
# whose parameters must be its defaults. The stage hashes release 1.5's sources and the RTL patch
# rather than the copy, so that a new bench patch does not redo it.
FIX_TOP_RTL = $(if $(wildcard $(FIX)/design.json),$(call json_files,$(FIX)/design.json))

$(eval $(call stage_inputs,fix,synth,$(METAL)/src.inputs.sha fix/rtl.patch $(SYNTH_SCRIPT) tools/tools.mk \
  $(SYNTH_SDC) constraints/$(TOP)_lp.func.sdc constraints/$(TOP).sdc spare/tie_pairs.py fix/block_parameters.py,\
  $(LP_SLOW_LIBS) $(PARTITION) cpr_tie_pair))
$(FIX)/synth.inputs.sha: $(FIX)/design.json

$(FX_BUILD)/synth.v: $(FIX)/synth.inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	GRADE=lp OUT_DIR=$(FX_BUILD)/boxed LEVEL=$(TOP) RTL_FILES="$(FIX_TOP_RTL)" BLACK_BOXES="$(PARTITION) cpr_tie_pair" \
	  LIBERTY_FILES="$(LP_SLOW_LIBS)" THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(FX_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(FX_BUILD)/synth.log; exit 1; }; \
	echo "fix synthesis: $$(( $$(date +%s) - start )) s"
	@python3 spare/tie_pairs.py --netlist $(FX_BUILD)/boxed/synth.v --out $(FX_BUILD)/boxed/tied.v
	@python3 fix/block_parameters.py --netlist $(FX_BUILD)/boxed/tied.v --block $(PARTITION) \
	  --rtl $(FIX_SRC)/rtl/$(PARTITION).v --out $@
	@cat $(FX_BUILD)/boxed/synth_stats.txt

fix-synth: $(FX_BUILD)/synth.v

.PHONY: fix-synth

# ----------------------------------------------------------------------------
# Patch and change order on release 1.5's routed top
# ----------------------------------------------------------------------------
# The patch holds the new cones of the BIST controller's sequence registers,
# which take the partitions' reset stage, and of the eight broadcast
# registers of bist_active; the slip flag is release 1.5's spare flop. The
# partition parameters leave the netlist as it
# was at N_ANGLES = 20. Both stages run with release 1.3's settings
# (GRADE=lp), as release 1.5's change order did, and the last one fills,
# extracts and writes the netlist.
FIX_FLOW      = flow/fix
FIX_PATCH_LIB = $(SP_START)/$(PARTITION)_ss.lib
FIX_FLAG_PAIR = u_regfile.slip_seen_q*=$(METAL_FLAG_FLOP)
FIX_REGISTERS = 'u_mbist.busy_q*' 'u_mbist.draining*' 'u_mbist.done_q*' 'u_mbist.element[[]*' \
  'u_mbist.address[[]*' 'u_mbist.second*' 'u_mbist.drain_count[[]*' 'bist_active_q[[]*'

$(eval $(call stage_inputs,fix,patch,$(FX_BUILD)/synth.v $(FX_START)/final.v $(FIX_PATCH_LIB) \
  flow/eco/eco_patch.py,$(LP_SLOW_LIBS) $(FIX_REGISTERS) $(FIX_FLAG_PAIR)))
$(FIX)/patch.inputs.sha: $(FX_BUILD)/synth.v

$(FX_BUILD)/patch.tcl: $(FIX)/patch.inputs.sha
	@python3 flow/eco/eco_patch.py --new $(FX_BUILD)/synth.v --routed $(FX_START)/final.v \
	  --liberty $(LP_SLOW_LIBS) $(FIX_PATCH_LIB) $(addprefix --register ,$(FIX_REGISTERS)) \
	  --pair '$(FIX_FLAG_PAIR)' --prefix fix --tcl $@ --summary $(FX_BUILD)/patch_summary.txt
	@cat $(FX_BUILD)/patch_summary.txt
$(FX_BUILD)/patch_summary.txt: $(FX_BUILD)/patch.tcl ;

fix-patch: $(FX_BUILD)/patch.tcl

.PHONY: fix-patch

# $(call fix_run,SCRIPT)
fix_run = start=$$(date +%s); \
	LEVEL=$(TOP) GRADE=lp FIX_DIR=$(FX_BUILD) SPARE_DIR=$(FX_BUILD) FIX_START=$(FX_START)/final.odb \
	  FIX_PATCH=$(FX_BUILD)/patch.tcl $(PNR_RUN) $(1) > $(FX_BUILD)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(FX_BUILD)/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "fix $(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee -a $(FX_BUILD)/run_times.txt

$(eval $(call stage_inputs,fix,change_order,$(FIX)/patch.inputs.sha $(FIX_FLOW)/change_order.tcl \
  flow/common/platform.tcl flow/common/change_order.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clock_balance.tcl,))
$(FIX)/change_order.inputs.sha: $(FX_BUILD)/patch.tcl $(FX_START)/final.odb

$(FX_BUILD)/change_order.odb: $(FIX)/change_order.inputs.sha
	@$(call fix_run,$(FIX_FLOW)/change_order.tcl)
	@grep '^change order:' $(FX_BUILD)/change_order.log

$(eval $(call stage_inputs,fix,final,$(FIX)/change_order.inputs.sha $(SPARE_FLOW)/final.tcl,))
$(FIX)/final.inputs.sha: $(FX_BUILD)/change_order.odb

$(FX_BUILD)/final.odb: $(FIX)/final.inputs.sha
	@$(call fix_run,$(SPARE_FLOW)/final.tcl)
	@head -2 $(FX_BUILD)/final_timing.rpt
$(FX_BUILD)/final.def $(FX_BUILD)/final.v $(FX_BUILD)/final.spef: $(FX_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
# The partition is release 1.4's, its layout and views as they stand.
$(FX_BUILD)/final.gds: $(FX_BUILD)/final.def $(SP_BUILD)/final.gds $(SP_BUILD)/$(PARTITION).lef flow/common/gds_merge.py
	@start=$$(date +%s); \
	GRADE=lp $(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ \
	  --lef $(SP_BUILD)/$(PARTITION).lef --cells $(SP_BUILD)/final.gds --allow-empty 'fake.*' \
	  > $(FX_BUILD)/gds.log 2>&1 || { tail -20 $(FX_BUILD)/gds.log; exit 1; }; \
	echo "fix gds: $$(( $$(date +%s) - start )) s" | tee -a $(FX_BUILD)/run_times.txt

$(FX_BUILD)/$(TOP)_tt.lib $(FX_BUILD)/$(TOP)_ff.lib: $(FX_BUILD)/$(TOP)_ss.lib
$(FX_BUILD)/$(TOP)_%.lib: $(FX_BUILD)/final.odb $(FX_BUILD)/final.spef $(SPARE_FLOW)/views.tcl
	@LEVEL=$(TOP) GRADE=lp SPARE_DIR=$(FX_BUILD) CORNER=$* SDC_NO_DRIVERS=1 PARTITION_LIB=$(SPARE_VIEWS)/$(PARTITION)_$*.lib \
	  $(PNR_RUN) $(SPARE_FLOW)/views.tcl > $(FX_BUILD)/views_$*.log 2>&1 || { tail -20 $(FX_BUILD)/views_$*.log; exit 1; }
$(FX_BUILD)/$(TOP).lef: $(FX_BUILD)/$(TOP)_ss.lib ;

# Bumps and scan chains are release 1.5's: no bump and no scan flop moves.
$(FX_BUILD)/bumps.rpt $(FX_BUILD)/bumps.toml $(FX_BUILD)/scan_chains.txt: $(FX_BUILD)/%: $(FX_START)/%
	@mkdir -p $(@D)
	@cp $< $@

fix-top-layout: $(FX_BUILD)/final.gds $(FX_BUILD)/final.v $(addprefix $(FX_BUILD)/,bumps.rpt bumps.toml scan_chains.txt)
fix-top: fix-top-layout $(addprefix $(FX_BUILD)/$(TOP),_ss.lib _tt.lib _ff.lib .lef)

.PHONY: fix-top-layout fix-top

# ----------------------------------------------------------------------------
# Sign-off configuration and sign-off
# ----------------------------------------------------------------------------
fix-config:
	@python3 fix/fix_config.py

fix-config-check:
	@python3 fix/fix_config.py --check

# The partition is release 1.4's, signed off in its own run; the top reads
# its sign-off views and power and release 1.5's final DEF as its start.
$(TOP)_fix-signoff: fix-top spare-partition-views $(FIX)/design.json $(FX_START)/final.def
	@python3 spare/spare_config.py --partition-power build/signoff/$(PARTITION)_spare/report.json
	signoff run signoff/$(TOP)_fix.toml -j $(THREADS) $(SIGNOFF_FLAGS)

fix-bench: $(FIX)/design.json
	signoff run signoff/$(TOP)_fix.toml --only lock,design,bench -j $(THREADS) --out build/signoff_$(TOP)_fix_bench

.PHONY: fix-config fix-config-check $(TOP)_fix-signoff fix-bench
include fix/release.mk
include fix/checks.mk
