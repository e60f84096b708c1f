# ============================================================================
# eco.mk : unwrap monitor ECO on the routed top of release 1.0
# ============================================================================

ECO         = slioch_cpr_eco
ECO_BUILD   = build/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release 1.0 sources are copied to build/eco/src and the patches of
# eco/ applied there, so that the frozen sources stay as they are. The
# copy's design file names the copied files from the project's root.
ECO_COPY       = rtl tb model tests constraints design.json
ECO_COPY_FILES = $(shell git ls-files $(ECO_COPY) 2>/dev/null || find $(ECO_COPY) -type f)

$(eval $(call stage_inputs,eco,src,$(ECO_COPY_FILES) $(ECO_PATCHES) eco/eco.mk,$(ECO_COPY)))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.inputs.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@ln -s .. $(ECO_SRC)/build
	@python3 eco/design_file.py $(ECO_SRC)/design.json $(ECO_SRC) > $@
	@echo "eco: sources patched in $(ECO_SRC)"

eco-src: $(ECO_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The synthesis script writes build/LEVEL from its working folder. It runs
# in the patched copy, whose build link leads back to build/eco, so the
# netlist lands in build/eco/slioch_cpr.
$(eval $(call stage_inputs,eco,synth,$(ECO_BUILD)/src.inputs.sha $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(PARTITION)))
$(ECO_BUILD)/synth.inputs.sha: $(ECO_BUILD)/design.json

$(ECO_BUILD)/$(TOP)/synth.v: $(ECO_BUILD)/synth.inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	cd $(ECO_SRC) && LEVEL=$(TOP) RTL_FILES="$$(python3 $(CURDIR)/eco/design_file.py --files design.json)" BLACK_BOXES="$(PARTITION)" LIBERTY_FILES="$(SLOW_LIBS)" \
	  THREADS=$(THREADS) $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) > $(CURDIR)/$(@D)/synth.log 2>&1 \
	  || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }; \
	echo "eco synthesis: $$(( $$(date +%s) - start )) s"
	@cat $(@D)/synth_stats.txt

eco-synth: $(ECO_BUILD)/$(TOP)/synth.v

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
# signoff/slioch_cpr_eco.toml is written from the release 1.0 top's
# configuration and eco/frozen.toml, and committed.
eco-config:
	@python3 eco/eco_config.py

eco-config-check:
	@python3 eco/eco_config.py --check

.PHONY: eco-config eco-config-check

# ----------------------------------------------------------------------------
# Change order on the routed top
# ----------------------------------------------------------------------------
# The patch holds the cones that the new netlist changes, the change order
# applies it to release 1.0's routed top and routes it, and the last stage
# fills, extracts and writes the views. Each stage is redone when its
# inputs' content changes.
ECO_TOP   = $(ECO_BUILD)/$(TOP)
ECO_FLOW  = flow/eco
ECO_START = $(TL_BUILD)/final.odb
ECO_COMMON = flow/common/platform.tcl $(TL_FLOW)/settings.tcl $(TL_FLOW)/clock_balance.tcl $(TL_SDC)

eco_run = start=$$(date +%s); \
	$(2) $(PNR_RUN) $(1) > $(ECO_TOP)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(ECO_TOP)/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "eco $(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TOP)/run_times.txt

$(eval $(call stage_inputs,eco,patch,$(ECO_TOP)/synth.v $(TL_BUILD)/final.v $(word 2,$(TL_VIEWS)) $(ECO_FLOW)/eco_patch.py,$(SLOW_LIBS)))
$(ECO_BUILD)/patch.inputs.sha: $(ECO_TOP)/synth.v $(TL_BUILD)/final.v

$(ECO_TOP)/patch.tcl: $(ECO_BUILD)/patch.inputs.sha
	@python3 $(ECO_FLOW)/eco_patch.py --new $(ECO_TOP)/synth.v --routed $(TL_BUILD)/final.v \
	  --liberty $(SLOW_LIBS) $(word 2,$(TL_VIEWS)) --tcl $@ --summary $(ECO_TOP)/patch_summary.txt
$(ECO_TOP)/patch_summary.txt: $(ECO_TOP)/patch.tcl ;

$(eval $(call stage_inputs,eco,eco_route,$(ECO_BUILD)/patch.inputs.sha $(ECO_FLOW)/eco.tcl $(ECO_COMMON) $(TL_VIEWS),))
$(ECO_BUILD)/eco_route.inputs.sha: $(ECO_TOP)/patch.tcl $(ECO_START)

$(ECO_TOP)/eco_route.odb: $(ECO_BUILD)/eco_route.inputs.sha
	@$(call eco_run,$(ECO_FLOW)/eco.tcl,CORNER=ss)
	@grep '^eco:' $(ECO_TOP)/eco.log | grep -v 'clock leaf'

$(eval $(call stage_inputs,eco,final,$(ECO_BUILD)/eco_route.inputs.sha $(ECO_FLOW)/eco_final.tcl $(ECO_COMMON),))
$(ECO_BUILD)/final.inputs.sha: $(ECO_TOP)/eco_route.odb

$(ECO_TOP)/final.odb: $(ECO_BUILD)/final.inputs.sha
	@$(call eco_run,$(ECO_FLOW)/eco_final.tcl,CORNER=ss)
	@head -2 $(ECO_TOP)/final_timing.rpt
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final_timing.rpt: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(TL_PARTITION_GDS) flow/common/gds_merge.py
	@start=$$(date +%s); \
	$(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ \
	  --lef $(word 1,$(TL_VIEWS)) --cells $(TL_PARTITION_GDS) --allow-empty 'fake.*' \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }; \
	echo "eco gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TOP)/run_times.txt

# Hand-off views, one corner a session, and the bump map, which the change
# order leaves as release 1.0 has it
$(ECO_TOP)/$(TOP)_tt.lib $(ECO_TOP)/$(TOP)_ff.lib: $(ECO_TOP)/$(TOP)_ss.lib
$(ECO_TOP)/$(TOP)_%.lib: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_FLOW)/eco_views.tcl
	@CORNER=$* SDC_NO_DRIVERS=1 $(PNR_RUN) $(ECO_FLOW)/eco_views.tcl > $(ECO_TOP)/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/views_$*.log; exit 1; }
$(ECO_TOP)/$(TOP).lef: $(ECO_TOP)/$(TOP)_ss.lib ;

$(ECO_TOP)/bumps.rpt $(ECO_TOP)/bumps.toml: $(ECO_TOP)/%: $(TL_BUILD)/%
	@cp $< $@

eco-views: $(addprefix $(ECO_TOP)/$(TOP),_ss.lib _tt.lib _ff.lib .lef) $(ECO_TOP)/bumps.rpt $(ECO_TOP)/bumps.toml

eco-patch: $(ECO_TOP)/patch.tcl
	@cat $(ECO_TOP)/patch_summary.txt
eco-route: $(ECO_TOP)/eco_route.odb
eco-final: $(ECO_TOP)/final.gds $(ECO_TOP)/final.v

.PHONY: eco-patch eco-route eco-final eco-views

# ----------------------------------------------------------------------------
# Picture of the change order
# ----------------------------------------------------------------------------
# The whole top with the change order's cells in magenta, and the center
# region enlarged
ECO_PICTURE       = $(ECO_BUILD)/picture
ECO_PICTURE_CELLS = ^(eco_[0-9]+|u_regfile\.u_monitor\.)
ECO_PICTURE_DEFS  = $(ECO_TOP)/final.def $(SC_BUILD)/final.def
eco_picture = python3 flow/common/layout_picture.py --top-def $(ECO_TOP)/final.def --partition-def $(SC_BUILD)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --highlight '$(ECO_PICTURE_CELLS)' --highlight-label 'unwrap monitor ECO'

$(ECO_PICTURE)/$(TOP)_eco_layout.png: $(ECO_PICTURE_DEFS) flow/common/layout_picture.py
	@mkdir -p $(@D)
	$(eco_picture) --png $@

$(ECO_PICTURE)/$(TOP)_eco_center.png: $(ECO_PICTURE_DEFS) flow/common/layout_picture.py
	@mkdir -p $(@D)
	$(eco_picture) --crop-region center --width 450 --png $@

eco-picture: $(ECO_PICTURE)/$(TOP)_eco_layout.png $(ECO_PICTURE)/$(TOP)_eco_center.png

.PHONY: eco-picture

# ----------------------------------------------------------------------------
# Sign-off of the ECO'd top
# ----------------------------------------------------------------------------
# The function checks need only the patched sources; the whole run reads the
# ECO's layout, release 1.0's routed top as the frozen start and the
# partition's whole run.
eco-function: $(ECO_BUILD)/design.json
	signoff run signoff/$(ECO).toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff_$(ECO)_function

eco-signoff: eco-final $(PARTITION)-views $(TL_BUILD)/final.def
	signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: eco-function eco-signoff

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
# Slack of the unwrap, read multiplexer, register port and monitor paths at
# SS (setup) and FF (hold), flat across the hierarchy, and the worst drop per
# rail over the top and the center region, from the whole sign-off runs of
# release 1.0's top and of the ECO'd top.
ECO_REPORT      = $(ECO_BUILD)/report
ECO_BEFORE_RUN ?= build/signoff/$(TOP)
ECO_AFTER_RUN  ?= build/signoff/$(ECO)
ECO_PARTITION_RUN ?= build/signoff/$(PARTITION)

eco-report:
	@mkdir -p $(ECO_REPORT); set -e; \
	for corner in SS FF; do \
	  for side in before after; do \
	    run=$$([ $$side = before ] && echo $(ECO_BEFORE_RUN) || echo $(ECO_AFTER_RUN)); \
	    CORNER=$$corner REPORT=$(ECO_REPORT)/path_slack_$${side}_$$corner.txt TOP_RUN=$$run \
	      PARTITION_RUN=$(ECO_PARTITION_RUN) $(HIERARCHY_STA) $(ECO_FLOW)/path_slack.tcl \
	      > $(ECO_REPORT)/path_slack_$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO_REPORT)/path_slack_$${side}_$$corner.log; exit 1; }; \
	    sed "s/^/$$side /" $(ECO_REPORT)/path_slack_$${side}_$$corner.txt | grep -v '^[a-z]* #'; \
	  done; \
	done
	@python3 eco/ir_compare.py --before $(ECO_BEFORE_RUN) --after $(ECO_AFTER_RUN) \
	  --def $(ECO_TOP)/final.def --report $(ECO_REPORT)/ir_compare.txt

.PHONY: eco-report

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------
include eco/checks.mk
include eco/own_checks.mk
