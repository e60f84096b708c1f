# ============================================================================
# cpr_subcarrier.mk : partition layout stages, checks and views
# ============================================================================

SC        = cpr_subcarrier
SC_BUILD  = build/$(SC)$(G)
SC_FLOW   = flow/$(SC)
SC_COMMON = flow/common/platform.tcl flow/common/strip.tcl flow/common/timing.tcl $(SC_FLOW)/settings.tcl
SC_SDC    = constraints/$(SC)$(G).func.sdc constraints/$(SC).sdc constraints/derates.sdc constraints/drivers.sdc
SC_MODES  = func shift mbist

# $(call sc_run,LOG,SCRIPT,ENV): the log holds the whole run, and a failing
# run shows its tail.
sc_run = start=$$(date +%s); \
	$(3) $(PNR_RUN) $(2) > $(SC_BUILD)/$(1).log 2>&1 || { tail -40 $(SC_BUILD)/$(1).log; exit 1; }; \
	echo "$(SC) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(SC_BUILD)/run_times.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call sc_stage,STAGE,PREVIOUS,FILES): each stage reads the previous
# checkpoint, and its input hash covers the previous stage's hash, its own
# script and FILES, so a change anywhere upstream redoes it.
define sc_stage
$(eval $(call stage_inputs,$(SC)$(G),$(1),$(SC_FLOW)/$(1).tcl $(SC_COMMON) $(3) $(SC_BUILD)/$(2).inputs.sha,))
$(SC_BUILD)/$(1).inputs.sha: $(SC_BUILD)/$(2).odb
$(SC_BUILD)/$(1).odb: $(SC_BUILD)/$(1).inputs.sha
	@$$(call sc_run,$(1),$(SC_FLOW)/$(1).tcl)
$(SC_BUILD)/$(1).def: $(SC_BUILD)/$(1).odb ;
endef

# The floorplan reads the netlist and, once it exists, the top's statistics
# for the center area of the strip.
# The outline shares the strip with the center, whose area comes from the
# top's synthesis, so that synthesis runs first.
$(eval $(call stage_inputs,$(SC)$(G),floorplan,$(SC_FLOW)/floorplan.tcl $(SC_COMMON) $(SC_BUILD)/synth.v build/slioch_cpr$(G)/synth_stats.txt,))
$(SC_BUILD)/floorplan.inputs.sha: $(SC_BUILD)/synth.v build/slioch_cpr$(G)/synth_stats.txt
$(SC_BUILD)/floorplan.odb: $(SC_BUILD)/floorplan.inputs.sha
	@$(call sc_run,floorplan,$(SC_FLOW)/floorplan.tcl)
$(SC_BUILD)/floorplan.def $(SC_BUILD)/outline.tcl: $(SC_BUILD)/floorplan.odb ;

$(eval $(call sc_stage,scan_swap,floorplan,flow/common/scan.tcl))
$(eval $(call sc_stage,pins,scan_swap,))
$(eval $(call sc_stage,pdn,pins,))
$(eval $(call sc_stage,global_place,pdn,$(SC_SDC)))
$(eval $(call sc_stage,scan_stitch,global_place,flow/common/scan.tcl))
$(eval $(call sc_stage,repair,scan_stitch,$(SC_SDC)))
$(eval $(call sc_stage,detail_place,repair,$(SC_SDC)))
$(eval $(call sc_stage,cts,detail_place,$(SC_SDC)))
$(eval $(call sc_stage,route,cts,$(SC_SDC)))
$(eval $(call sc_stage,final,route,$(SC_SDC)))

$(SC_BUILD)/scan_stitch.v: $(SC_BUILD)/scan_stitch.odb ;
$(SC_BUILD)/detail_place.v $(SC_BUILD)/place_timing.rpt: $(SC_BUILD)/detail_place.odb ;
$(SC_BUILD)/final.v $(SC_BUILD)/final.spef: $(SC_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAM has no layout in the kit and stays an empty cell.
$(SC_BUILD)/final.gds: $(SC_BUILD)/final.def flow/common/gds_merge.py
	@start=$$(date +%s); \
	$(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ --allow-empty 'fake.*' \
	  > $(SC_BUILD)/gds.log 2>&1 || { tail -20 $(SC_BUILD)/gds.log; exit 1; }; \
	echo "$(SC) gds: $$(( $$(date +%s) - start )) s" | tee -a $(SC_BUILD)/run_times.txt

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Abstract and timing models of the routed partition. Each corner's model
# comes from a session of its own.
SC_CORNERS = ss tt ff

$(SC_BUILD)/$(SC).lef: $(SC_BUILD)/final.odb $(SC_FLOW)/abstract.tcl
	@$(call sc_run,abstract,$(SC_FLOW)/abstract.tcl)

$(SC_BUILD)/$(SC)_%.lib: $(SC_BUILD)/final.odb $(SC_BUILD)/final.spef $(SC_FLOW)/timing_model.tcl $(SC_SDC)
	@$(call sc_run,timing_model_$*,$(SC_FLOW)/timing_model.tcl,CORNER=$* SDC_NO_DRIVERS=1)
$(SC_BUILD)/insertion_%.txt: $(SC_BUILD)/$(SC)_%.lib ;

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
# The check holds the legal placement. A global placement still has cells
# over the keep-out edges, which legalization moves out.
CHECK_STAGE ?= detail_place

$(SC)-check: $(SC_BUILD)/$(CHECK_STAGE).def $(SC_BUILD)/outline.tcl
	@$(call sc_run,check_$(CHECK_STAGE),$(SC_FLOW)/check_floorplan.tcl,CHECK_DEF=$(SC_BUILD)/$(CHECK_STAGE).def)
	@grep '^check' $(SC_BUILD)/check_$(CHECK_STAGE).log

# A pin moved off its side must fail the check.
$(SC_BUILD)/bad_pin.def: $(SC_BUILD)/$(CHECK_STAGE).def $(SC_FLOW)/bad_pin.tcl
	@$(call sc_run,bad_pin,$(SC_FLOW)/bad_pin.tcl,BAD_SOURCE=$< BAD_DEF=$@)

$(SC)-check-bad: $(SC_BUILD)/bad_pin.def $(SC_BUILD)/outline.tcl
	@if CHECK_DEF=$(SC_BUILD)/bad_pin.def $(PNR_RUN) $(SC_FLOW)/check_floorplan.tcl > $(SC_BUILD)/check_bad.log 2>&1; then \
	  grep '^check' $(SC_BUILD)/check_bad.log; echo "$(SC) check passed a moved pin"; exit 1; \
	fi
	@grep '^check.*FAIL' $(SC_BUILD)/check_bad.log
	@echo "$(SC) check fails on the moved pin, as it must"

$(SC_BUILD)/place.png: $(SC_BUILD)/detail_place.def flow/common/picture.tcl
	@PICTURE_DEF=$< PICTURE_PNG=$@ $(GUI_RUN) flow/common/picture.tcl > $(SC_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(SC_BUILD)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
$(SC)-floorplan: $(SC_BUILD)/floorplan.odb
# Through global placement the flow also fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or a loose supply, in
# every mode.
$(SC)-gpl:       $(SC_BUILD)/scan_stitch.odb
	@failed=0; for mode in $(SC_MODES); do \
	  SETUP_MODE=$$mode $(PNR_RUN) $(SC_FLOW)/check_setup.tcl > $(SC_BUILD)/check_setup_$$mode.log 2>&1 || failed=1; \
	  grep -A20 '^setup' $(SC_BUILD)/check_setup_$$mode.log | grep -v '^\(read\|wrote\|\[\)'; \
	done; exit $$failed
$(SC)-place:     $(SC_BUILD)/detail_place.odb
	@head -2 $(SC_BUILD)/place_timing.rpt
$(SC)-cts:       $(SC_BUILD)/cts.odb
	@grep '^cts' $(SC_BUILD)/timing_summary.txt | tail -1
$(SC)-route:     $(SC_BUILD)/route.odb
	@grep '^route:' $(SC_BUILD)/route.log
$(SC)-final:     $(SC_BUILD)/final.gds $(SC_BUILD)/final.v
	@grep '^final' $(SC_BUILD)/timing_summary.txt | tail -1
$(SC)-views:     $(SC_BUILD)/$(SC).lef $(addprefix $(SC_BUILD)/$(SC)_,$(addsuffix .lib,$(SC_CORNERS))) \
                 $(SC_BUILD)/final.gds $(SC_BUILD)/final.v
	@cat $(addprefix $(SC_BUILD)/insertion_,$(addsuffix .txt,$(SC_CORNERS)))
$(SC)-picture:   $(SC_BUILD)/place.png

# Slack of one stage in every mode at the slow and fast corners, a session
# each (TIMING_STAGE = detail_place, cts, route or final)
TIMING_STAGE ?= final
$(SC)-timing: $(SC_BUILD)/$(TIMING_STAGE).odb
	@for mode in $(SC_MODES); do for corner in ss ff; do \
	  TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$$mode CORNER=$$corner $(PNR_RUN) $(SC_FLOW)/mode_timing.tcl \
	    > $(SC_BUILD)/mode_timing_$(TIMING_STAGE)_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(SC_BUILD)/mode_timing_$(TIMING_STAGE)_$${mode}_$${corner}.log; exit 1; }; \
	  grep '^timing:' $(SC_BUILD)/mode_timing_$(TIMING_STAGE)_$${mode}_$${corner}.log; \
	done; done

.PHONY: $(SC)-floorplan $(SC)-gpl $(SC)-place $(SC)-cts $(SC)-route $(SC)-final $(SC)-views $(SC)-check \
  $(SC)-check-bad $(SC)-picture $(SC)-timing
