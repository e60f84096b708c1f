# ============================================================================
# slioch_cpr.mk : top layout stages, checks and picture
# ============================================================================

TL        = slioch_cpr
TL_BUILD  = build/$(TL)
TL_FLOW   = flow/$(TL)
TL_COMMON = flow/common/platform.tcl flow/common/strip.tcl $(TL_FLOW)/settings.tcl
TL_SDC    = constraints/$(TL).func.sdc constraints/$(TL).sdc constraints/derates.sdc constraints/drivers.sdc
TL_VIEWS  = build/cpr_subcarrier/cpr_subcarrier.lef build/cpr_subcarrier/cpr_subcarrier_ss.lib

# $(call tl_run,LOG,SCRIPT,ENV): the log holds the whole run, and a failing
# run shows its tail.
tl_run = start=$$(date +%s); \
	$(3) $(PNR_RUN) $(2) > $(TL_BUILD)/$(1).log 2>&1 || { tail -40 $(TL_BUILD)/$(1).log; exit 1; }; \
	echo "$(TL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(TL_BUILD)/run_times.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call tl_stage,STAGE,PREVIOUS,FILES): each stage reads the previous
# checkpoint, and its input hash covers the previous stage's hash, its own
# script and FILES, so a change anywhere upstream redoes it.
define tl_stage
$(eval $(call stage_inputs,$(TL),$(1),$(TL_FLOW)/$(1).tcl $(TL_COMMON) $(3) $(TL_BUILD)/$(2).inputs.sha,))
$(TL_BUILD)/$(1).inputs.sha: $(TL_BUILD)/$(2).odb
$(TL_BUILD)/$(1).odb: $(TL_BUILD)/$(1).inputs.sha
	@$$(call tl_run,$(1),$(TL_FLOW)/$(1).tcl)
$(TL_BUILD)/$(1).def: $(TL_BUILD)/$(1).odb ;
endef

# The floorplan reads the netlist and the partition's abstract and timing
# view, which size the strip.
$(eval $(call stage_inputs,$(TL),floorplan,$(TL_FLOW)/floorplan.tcl $(TL_COMMON) $(TL_BUILD)/synth.v $(TL_VIEWS),))
$(TL_BUILD)/floorplan.inputs.sha: $(TL_BUILD)/synth.v $(TL_VIEWS)
$(TL_BUILD)/floorplan.odb: $(TL_BUILD)/floorplan.inputs.sha
	@$(call tl_run,floorplan,$(TL_FLOW)/floorplan.tcl)
$(TL_BUILD)/floorplan.def $(TL_BUILD)/outline.tcl: $(TL_BUILD)/floorplan.odb ;

$(eval $(call tl_stage,macro_place,floorplan,))
$(eval $(call tl_stage,pins,macro_place,))
$(eval $(call tl_stage,pdn,pins,))
$(eval $(call tl_stage,scan_swap,pdn,flow/common/scan.tcl))
$(eval $(call tl_stage,global_place,scan_swap,$(TL_SDC)))
$(eval $(call tl_stage,scan_stitch,global_place,flow/common/scan.tcl))
$(eval $(call tl_stage,repair,scan_stitch,$(TL_SDC)))
$(eval $(call tl_stage,detail_place,repair,$(TL_SDC)))

$(TL_BUILD)/bumps.toml $(TL_BUILD)/channel_tracks.rpt: $(TL_BUILD)/pdn.odb ;
$(TL_BUILD)/place_timing.rpt: $(TL_BUILD)/detail_place.odb ;

# ----------------------------------------------------------------------------
# Check and picture
# ----------------------------------------------------------------------------
$(TL)-check: $(TL_BUILD)/detail_place.odb flow/common/scan.tcl $(TL_FLOW)/check_floorplan.tcl
	@$(call tl_run,check,$(TL_FLOW)/check_floorplan.tcl,CHECK_DB=$(TL_BUILD)/detail_place.odb)
	@grep '^check\|^floorplan check' $(TL_BUILD)/check.log

$(TL_BUILD)/place.png: $(TL_BUILD)/detail_place.def $(TL_FLOW)/picture.tcl
	STAGE=detail_place PICTURE=place $(GUI_RUN) $(TL_FLOW)/picture.tcl > $(TL_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TL_BUILD)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
$(TL)-floorplan: $(TL_BUILD)/pdn.odb
	@grep '^outline' $(TL_BUILD)/floorplan.log
	@cat $(TL_BUILD)/channel_tracks.rpt
$(TL)-gpl:       $(TL_BUILD)/scan_stitch.odb
$(TL)-place:     $(TL_BUILD)/detail_place.odb
	@head -2 $(TL_BUILD)/place_timing.rpt
$(TL)-picture:   $(TL_BUILD)/place.png

.PHONY: $(TL)-floorplan $(TL)-gpl $(TL)-place $(TL)-check $(TL)-picture
