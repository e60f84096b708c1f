# ============================================================================
# metal.mk : release 1.5, the first metal-only change
# ============================================================================

METAL       = build/metal
METAL_SRC   = $(METAL)/src
MT_BUILD    = build/$(TOP)_metal
MT_START    = $(ST_BUILD)

# The slip flag: the spare flop of the island nearest the monitor's event
# register (metal/query.py), off the chains with scan enable and scan input
# tied low
METAL_FLAG_FLOP   = spare31_dff0
METAL_FLAG_REASON = the slip flag is a spare flop of release 1.4 whose clock and data release 1.5 connects in metal, with scan enable and scan input left tied low

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.4's patched copy with metal/rtl.patch applied, then the model
# and bench patches where they exist. The design file leads to the copy and
# keeps release 1.4's constraints.
METAL_COPY    = rtl tb model tests constraints design.json
METAL_PATCHES = metal/rtl.patch $(wildcard metal/model.patch metal/tb.patch)

$(eval $(call stage_inputs,metal,src,$(SPARE)/src.inputs.sha $(METAL_PATCHES) spare/spare_config.py \
  lp/lp_config.py eco/design_file.py,$(METAL_COPY)))
$(METAL)/src.inputs.sha: $(SPARE)/design.json

$(METAL)/design.json: $(METAL)/src.inputs.sha
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r $(addprefix $(SPARE_SRC)/,$(METAL_COPY)) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -s -p1 -d $(METAL_SRC) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; \
	done
	@ln -s .. $(METAL_SRC)/build
	@python3 eco/design_file.py $(METAL_SRC)/design.json $(METAL_SRC) > $(METAL)/design_copy.json
	@python3 spare/spare_config.py --design $(METAL)/design_copy.json $(METAL_SRC) > $@.new
	@mv $@.new $@
	@echo "metal: sources of release 1.5 in $(METAL_SRC) ($(notdir $(METAL_PATCHES)))"

metal-src: $(METAL)/design.json

.PHONY: metal-src

# ----------------------------------------------------------------------------
# Synthesis of the top
# ----------------------------------------------------------------------------
# Release 1.4's script, libraries, constraints and black boxes on the
# patched sources, and the tie pairs written as their cells. The stage
# hashes release 1.4's sources and the RTL patch rather than the copy, so
# that a new model or bench patch does not redo it.
METAL_TOP_RTL = $(if $(wildcard $(METAL)/design.json),$(call json_files,$(METAL)/design.json))

$(eval $(call stage_inputs,metal,synth,$(SPARE)/src.inputs.sha metal/rtl.patch $(SYNTH_SCRIPT) tools/tools.mk \
  $(SYNTH_SDC) constraints/$(TOP)_lp.func.sdc constraints/$(TOP).sdc spare/tie_pairs.py,$(LP_SLOW_LIBS) \
  $(PARTITION) cpr_tie_pair))
$(METAL)/synth.inputs.sha: $(METAL)/design.json

$(MT_BUILD)/synth.v: $(METAL)/synth.inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	GRADE=lp OUT_DIR=$(MT_BUILD)/boxed LEVEL=$(TOP) RTL_FILES="$(METAL_TOP_RTL)" BLACK_BOXES="$(PARTITION) cpr_tie_pair" \
	  LIBERTY_FILES="$(LP_SLOW_LIBS)" THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(MT_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(MT_BUILD)/synth.log; exit 1; }; \
	echo "metal synthesis: $$(( $$(date +%s) - start )) s"
	@python3 spare/tie_pairs.py --netlist $(MT_BUILD)/boxed/synth.v --out $@
	@cat $(MT_BUILD)/boxed/synth_stats.txt

metal-synth: $(MT_BUILD)/synth.v

.PHONY: metal-synth

include metal/layout.mk
include metal/checks.mk
include metal/masks.mk
include metal/release.mk
include metal/handoff.mk
