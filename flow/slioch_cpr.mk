# ============================================================================
# slioch_cpr.mk : top layout stages, checks and picture
# ============================================================================

TL        = slioch_cpr
TL_BUILD  = build/$(TL)$(G)
TL_FLOW   = flow/$(TL)
TL_COMMON = flow/common/platform.tcl flow/common/strip.tcl $(TL_FLOW)/settings.tcl
TL_SDC    = constraints/$(TL)$(G).func.sdc constraints/$(TL).sdc constraints/derates.sdc constraints/drivers.sdc
TL_VIEWS  = build/cpr_subcarrier$(G)/cpr_subcarrier.lef build/cpr_subcarrier$(G)/cpr_subcarrier_ss.lib
TL_VIEWS_FF      = build/cpr_subcarrier$(G)/cpr_subcarrier_ff.lib
TL_PARTITION_GDS = build/cpr_subcarrier$(G)/final.gds

# $(call tl_run,LOG,SCRIPT,ENV): the log holds the whole run, and a failing
# run shows its tail.
tl_run = start=$$(date +%s); \
	$(3) $(PNR_RUN) $(2) > $(TL_BUILD)/$(1).log 2>&1 || { tail -40 $(TL_BUILD)/$(1).log; exit 1; }; \
	echo "$(TL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(TL_BUILD)/run_times.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call tl_stage,STAGE,PREVIOUS,FILES,ENV): each stage reads the previous
# checkpoint, and its input hash covers the previous stage's hash, its own
# script and FILES, so a change anywhere upstream redoes it. ENV sets the
# session's corner where a stage needs one.
define tl_stage
$(eval $(call stage_inputs,$(TL)$(G),$(1),$(TL_FLOW)/$(1).tcl $(TL_COMMON) $(3) $(TL_BUILD)/$(2).inputs.sha,$(4)))
$(TL_BUILD)/$(1).inputs.sha: $(TL_BUILD)/$(2).odb
$(TL_BUILD)/$(1).odb: $(TL_BUILD)/$(1).inputs.sha
	@$$(call tl_run,$(1),$(TL_FLOW)/$(1).tcl,$(4))
$(TL_BUILD)/$(1).def: $(TL_BUILD)/$(1).odb ;
endef

# The floorplan reads the netlist and the partition's abstract and timing
# view, which size the strip.
$(eval $(call stage_inputs,$(TL)$(G),floorplan,$(TL_FLOW)/floorplan.tcl $(TL_COMMON) $(TL_BUILD)/synth.v $(TL_VIEWS),))
$(TL_BUILD)/floorplan.inputs.sha: $(TL_BUILD)/synth.v $(TL_VIEWS)
$(TL_BUILD)/floorplan.odb: $(TL_BUILD)/floorplan.inputs.sha
	@$(call tl_run,floorplan,$(TL_FLOW)/floorplan.tcl)
$(TL_BUILD)/floorplan.def $(TL_BUILD)/outline.tcl: $(TL_BUILD)/floorplan.odb ;

$(eval $(call tl_stage,macro_place,floorplan,))
$(eval $(call tl_stage,pins,macro_place,$(if $(G),$(TL_FLOW)/pins_1100.tcl)))
$(eval $(call tl_stage,pdn,pins,))
$(eval $(call tl_stage,scan_swap,pdn,flow/common/scan.tcl))
$(eval $(call tl_stage,global_place,scan_swap,$(TL_SDC)))
$(eval $(call tl_stage,scan_stitch,global_place,flow/common/scan.tcl))
$(eval $(call tl_stage,repair,scan_stitch,$(TL_SDC)))
$(eval $(call tl_stage,detail_place,repair,$(TL_SDC)))

# From the clock tree on, a session holds one corner: the tree, its balance
# and setup repair at ss, hold repair at ff.
TL_CLOCK = $(TL_FLOW)/clock_balance.tcl $(TL_SDC) $(TL_VIEWS) $(TL_VIEWS_FF)
$(eval $(call tl_stage,cts,detail_place,$(TL_CLOCK),CORNER=ss))
$(TL_BUILD)/cts.inputs.sha: $(TL_VIEWS_FF)
$(eval $(call tl_stage,hold,cts,$(TL_CLOCK),CORNER=ff))
$(eval $(call tl_stage,route,hold,$(TL_CLOCK),CORNER=ss))
$(eval $(call tl_stage,final,route,$(TL_CLOCK),CORNER=ss))
$(TL_BUILD)/final.v $(TL_BUILD)/final.spef $(TL_BUILD)/final_timing.rpt: $(TL_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Each partition instance takes the partition's own GDS, whose SRAMs have
# no layout in the kit and stay empty cells.
$(TL_BUILD)/final.gds: $(TL_BUILD)/final.def $(TL_PARTITION_GDS) flow/common/gds_merge.py
	@start=$$(date +%s); \
	$(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ \
	  --lef $(word 1,$(TL_VIEWS)) --cells $(TL_PARTITION_GDS) --allow-empty 'fake.*' \
	  > $(TL_BUILD)/gds.log 2>&1 || { tail -20 $(TL_BUILD)/gds.log; exit 1; }; \
	echo "$(TL) gds: $$(( $$(date +%s) - start )) s" | tee -a $(TL_BUILD)/run_times.txt

$(TL_BUILD)/bumps.toml $(TL_BUILD)/channel_tracks.rpt: $(TL_BUILD)/pdn.odb ;
$(TL_BUILD)/place_timing.rpt: $(TL_BUILD)/detail_place.odb ;

# ----------------------------------------------------------------------------
# Check, pictures and size report
# ----------------------------------------------------------------------------
$(TL)-check: $(TL_BUILD)/detail_place.odb flow/common/scan.tcl $(TL_FLOW)/check_floorplan.tcl
	@$(call tl_run,check,$(TL_FLOW)/check_floorplan.tcl,CHECK_DB=$(TL_BUILD)/detail_place.odb)
	@grep '^check\|^floorplan check' $(TL_BUILD)/check.log

$(TL_BUILD)/final.png: $(TL_BUILD)/final.def $(TL_FLOW)/picture.tcl
	STAGE=final PICTURE=final $(GUI_RUN) $(TL_FLOW)/picture.tcl > $(TL_BUILD)/picture_final.log 2>&1 \
	  || { tail -20 $(TL_BUILD)/picture_final.log; exit 1; }

# Placed cells of the whole hierarchy, shaded by unit
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  = $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(if $(filter lp,$(GRADE)),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef $(word 1,$(TL_VIEWS))

$(TL_BUILD)/layout.png: $(TL_BUILD)/final.def build/cpr_subcarrier$(G)/final.def $(word 1,$(TL_VIEWS)) flow/common/layout_picture.py
	python3 flow/common/layout_picture.py --top-def $(TL_BUILD)/final.def --partition-def build/cpr_subcarrier$(G)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --png $@

$(TL_BUILD)/place.png: $(TL_BUILD)/detail_place.def $(TL_FLOW)/picture.tcl
	STAGE=detail_place PICTURE=place $(GUI_RUN) $(TL_FLOW)/picture.tcl > $(TL_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TL_BUILD)/picture.log; exit 1; }

# Cells of both levels by unit and by origin. The cell models are the
# checks' own CHECK_CELLS, named by path because checks/checks.mk is read
# after this file.
SIZE_REPORT = build/size/size_report.txt
SIZE_CELLS  = build/checks/liberty_cells.v rtl/macros/fakeregfile_64x64.v

$(SIZE_REPORT): $(SC_BUILD)/synth.v $(SC_BUILD)/final.def $(TL_BUILD)/synth.v $(TL_BUILD)/final.def $(SIZE_CELLS) \
  flow/common/size_report.py checks/scan_chains.py
	python3 flow/common/size_report.py --partition-netlist $(SC_BUILD)/synth.v --partition-def $(SC_BUILD)/final.def \
	  --top-netlist $(TL_BUILD)/synth.v --top-def $(TL_BUILD)/final.def $(addprefix --cells ,$(SIZE_CELLS)) --report $@

size-report: $(SIZE_REPORT)
	@cat $<

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
$(TL)-floorplan: $(TL_BUILD)/pdn.odb
	@grep '^outline' $(TL_BUILD)/floorplan.log
	@cat $(TL_BUILD)/channel_tracks.rpt
$(TL)-gpl:       $(TL_BUILD)/scan_stitch.odb
$(TL)-place:     $(TL_BUILD)/detail_place.odb
	@head -2 $(TL_BUILD)/place_timing.rpt
$(TL)-picture:   $(TL_BUILD)/place.png $(TL_BUILD)/final.png $(TL_BUILD)/layout.png
$(TL)-views:     $(addprefix $(TL_BUILD)/$(TL)_,ss.lib tt.lib ff.lib)

# Hand-off views of the top, one corner a session; the slow session also
# writes the LEF abstract.
$(TL_BUILD)/$(TL)_tt.lib $(TL_BUILD)/$(TL)_ff.lib: $(TL_BUILD)/$(TL)_ss.lib
$(TL_BUILD)/$(TL)_%.lib: $(TL_BUILD)/final.odb $(TL_BUILD)/final.spef $(TL_FLOW)/views.tcl
	@$(call tl_run,views_$*,$(TL_FLOW)/views.tcl,CORNER=$* SDC_NO_DRIVERS=1)
$(TL)-cts:       $(TL_BUILD)/hold.odb
	@grep -h '^clock [sf]' $(TL_BUILD)/cts.log $(TL_BUILD)/hold.log
$(TL)-route:     $(TL_BUILD)/route.odb
	@grep '^route:' $(TL_BUILD)/route.log
	@grep -q '^route: 0 violations' $(TL_BUILD)/route.log
$(TL)-final:     $(TL_BUILD)/final.gds $(TL_BUILD)/final.v
	@head -2 $(TL_BUILD)/final_timing.rpt

# The sign-off configuration holds a copy of the bump feed points, which
# must match what the grid script computed for this layout.
$(TL)-bumps:     $(TL_BUILD)/bumps.toml signoff/$(TL)$(G).toml
	@grep -o '\["M9", [0-9.]*, [0-9.]*\]' $< > $(TL_BUILD)/bumps_built.txt
	@grep -o '\["M9", [0-9.]*, [0-9.]*\]' signoff/$(TL)$(G).toml > $(TL_BUILD)/bumps_committed.txt
	@if cmp -s $(TL_BUILD)/bumps_built.txt $(TL_BUILD)/bumps_committed.txt; then \
	  echo "$(TL) bumps: signoff/$(TL)$(G).toml holds the $$(wc -l < $(TL_BUILD)/bumps_built.txt) feed points of $<"; \
	else \
	  echo "$(TL) bumps: signoff/$(TL)$(G).toml differs from $<; copy its [power] sources"; exit 1; \
	fi

.PHONY: $(TL)-views $(TL)-floorplan $(TL)-gpl $(TL)-place $(TL)-check $(TL)-picture $(TL)-cts $(TL)-route $(TL)-final \
  $(TL)-bumps size-report
