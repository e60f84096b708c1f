# ============================================================================
# spare.mk : release 1.4, spare cells and a metal-programmable revision
# ============================================================================
# Release 1.4 is release 1.3 with islands of spare cells at both levels and
# with the revision fields built from kept tie cells. Both levels start from
# release 1.3's routed databases and change by change order; the stage
# scripts run with release 1.3's settings (GRADE=lp) and write to
# build/LEVEL_spare.

SPARE      = build/spare
SPARE_SRC  = $(SPARE)/src
SPARE_PATCH = spare/rtl.patch
SP_BUILD   = build/$(PARTITION)_spare
ST_BUILD   = build/$(TOP)_spare
SP_START   = build/$(PARTITION)_lp
ST_START   = build/$(TOP)_lp

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.3's patched copy with spare/rtl.patch applied. The design files
# lead to the copy and keep release 1.3's constraints.
SPARE_COPY = rtl tb model tests constraints design.json

$(eval $(call stage_inputs,spare,src,$(LP)/src.inputs.sha $(SPARE_PATCH) spare/spare_config.py \
  lp/lp_config.py eco/design_file.py,$(SPARE_COPY)))
$(SPARE)/src.inputs.sha: $(LP)/design.json

$(SPARE)/design.json: $(SPARE)/src.inputs.sha
	@rm -rf $(SPARE_SRC)
	@mkdir -p $(SPARE_SRC)
	@cp -r $(addprefix $(LP_SRC)/,$(SPARE_COPY)) $(SPARE_SRC)/
	@patch -s -p1 -d $(SPARE_SRC) < $(SPARE_PATCH) || { echo "spare: $(SPARE_PATCH) does not apply"; exit 1; }
	@ln -s .. $(SPARE_SRC)/build
	@python3 eco/design_file.py $(SPARE_SRC)/design.json $(SPARE_SRC) > $(SPARE)/design_copy.json
	@python3 spare/spare_config.py --design $(SPARE)/design_copy.json $(SPARE_SRC) > $@.new
	@python3 spare/spare_config.py --partition-design $@.new $(SPARE_SRC) > $(SPARE)/$(PARTITION).json
	@mv $@.new $@
	@echo "spare: sources of release 1.4 in $(SPARE_SRC)"

$(SPARE)/$(PARTITION).json: $(SPARE)/design.json ;

spare-src: $(SPARE)/design.json

.PHONY: spare-src

# ----------------------------------------------------------------------------
# Synthesis of the top
# ----------------------------------------------------------------------------
# Release 1.3's script, libraries and constraints on the patched sources.
# The tie pairs are black boxes, so that no constant folds through the
# revision fields; spare/tie_pairs.py then writes each pair as its two tie
# cells.
SPARE_TOP_RTL = $(if $(wildcard $(SPARE)/design.json),$(call json_files,$(SPARE)/design.json))

$(eval $(call stage_inputs,spare,synth,$(SPARE)/src.inputs.sha $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_SDC) \
  constraints/$(TOP)_lp.func.sdc constraints/$(TOP).sdc spare/tie_pairs.py,$(LP_SLOW_LIBS) $(PARTITION) cpr_tie_pair))
$(SPARE)/synth.inputs.sha: $(SPARE)/design.json

$(ST_BUILD)/synth.v: $(SPARE)/synth.inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	GRADE=lp OUT_DIR=$(ST_BUILD)/boxed LEVEL=$(TOP) RTL_FILES="$(SPARE_TOP_RTL)" BLACK_BOXES="$(PARTITION) cpr_tie_pair" \
	  LIBERTY_FILES="$(LP_SLOW_LIBS)" THREADS=$(THREADS) $(SYNTH_RUN) $(SYNTH_SCRIPT) > $(ST_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(ST_BUILD)/synth.log; exit 1; }; \
	echo "spare synthesis: $$(( $$(date +%s) - start )) s"
	@python3 spare/tie_pairs.py --netlist $(ST_BUILD)/boxed/synth.v --out $@
	@cat $(ST_BUILD)/boxed/synth_stats.txt

spare-synth: $(ST_BUILD)/synth.v

.PHONY: spare-synth

# ----------------------------------------------------------------------------
# Islands and change order
# ----------------------------------------------------------------------------
# The islands' places come from release 1.3's final layout of the level; the
# change order starts from its routed database, and the last stage fills,
# extracts and writes the netlist. Each stage is redone when its inputs'
# content changes. Release 1.3's layouts must exist (make spare-start).
SPARE_FLOW   = flow/spare
SPARE_COMMON = flow/common/platform.tcl flow/common/change_order.tcl
SPARE_LEFS   = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call spare_run,LEVEL,FOLDER,SCRIPT,ENV)
spare_run = start=$$(date +%s); \
	LEVEL=$(1) GRADE=lp SPARE_DIR=$(2) $(4) $(PNR_RUN) $(3) > $(2)/$(notdir $(basename $(3))).log 2>&1 \
	  || { tail -40 $(2)/$(notdir $(basename $(3))).log; exit 1; }; \
	echo "spare $(1) $(notdir $(basename $(3))): $$(( $$(date +%s) - start )) s" | tee -a $(2)/run_times.txt

# $(call spare_level,LEVEL,BUILD,START,PARTITION_LEF,PATCH,PATCH_SHA): the
# top's islands take the partition's abstract for the channels beside its
# pins.
define spare_level
$(eval $(call stage_inputs,$(1)_spare,islands,$(3)/final.def spare/islands.py spare/units.toml $(SPARE_LEFS) $(4),))

$(2)/islands.tcl: build/$(1)_spare/islands.inputs.sha
	@python3 spare/islands.py --def $(3)/final.def --level $(1) $$(addprefix --lef ,$(SPARE_LEFS)) $(if $(4),--partition-lef $(4)) \
	  --units spare/units.toml --tcl $$@ --json $(2)/islands.json | tail -1
$(2)/islands.json: $(2)/islands.tcl ;

$(eval $(call stage_inputs,$(1)_spare,change_order,build/$(1)_spare/islands.inputs.sha $(SPARE_FLOW)/change_order.tcl \
  $(SPARE_COMMON) flow/$(1)/settings.tcl $(6),))
build/$(1)_spare/change_order.inputs.sha: $(2)/islands.tcl $(5)

$(2)/change_order.odb: build/$(1)_spare/change_order.inputs.sha
	@$$(call spare_run,$(1),$(2),$(SPARE_FLOW)/change_order.tcl,SPARE_START=$(3)/final.odb SPARE_ISLANDS=$(2)/islands.tcl SPARE_PATCH=$(5))
	@grep '^change order:' $(2)/change_order.log

$(eval $(call stage_inputs,$(1)_spare,final,build/$(1)_spare/change_order.inputs.sha $(SPARE_FLOW)/final.tcl \
  flow/common/platform.tcl flow/$(1)/settings.tcl,))
build/$(1)_spare/final.inputs.sha: $(2)/change_order.odb

$(2)/final.odb: build/$(1)_spare/final.inputs.sha
	@$$(call spare_run,$(1),$(2),$(SPARE_FLOW)/final.tcl)
	@head -2 $(2)/final_timing.rpt
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb ;
endef

$(eval $(call spare_level,$(PARTITION),$(SP_BUILD),$(SP_START),,,))

# ----------------------------------------------------------------------------
# Revision patch of the top
# ----------------------------------------------------------------------------
# The cones of the read-data register's revision bits and of the IDCODE
# register's version field, copied from the new netlist with their tie
# cells. The patch reads only the partition's pin directions, from the
# timing model that release 1.3's layout writes, so that it needs no
# sign-off of release 1.3 and runs among the layouts of make signoff.
SPARE_PATCH_LIB = $(SP_START)/$(PARTITION)_ss.lib
SPARE_REGISTERS = 'u_regfile.hold_q[[][0-7][]]*' 'u_tap.dr_shift[[]2[89][]]*' 'u_tap.dr_shift[[]3[01][]]*'

$(eval $(call stage_inputs,spare,patch,$(ST_BUILD)/synth.v $(ST_START)/final.v $(SPARE_PATCH_LIB) \
  flow/eco/eco_patch.py,$(LP_SLOW_LIBS) $(SPARE_REGISTERS)))
$(SPARE)/patch.inputs.sha: $(ST_BUILD)/synth.v

$(ST_BUILD)/patch.tcl: $(SPARE)/patch.inputs.sha
	@python3 flow/eco/eco_patch.py --new $(ST_BUILD)/synth.v --routed $(ST_START)/final.v \
	  --liberty $(LP_SLOW_LIBS) $(SPARE_PATCH_LIB) $(addprefix --register ,$(SPARE_REGISTERS)) \
	  --tcl $@ --summary $(ST_BUILD)/patch_summary.txt
$(ST_BUILD)/patch_summary.txt: $(ST_BUILD)/patch.tcl ;

spare-patch: $(ST_BUILD)/patch.tcl

.PHONY: spare-patch

$(eval $(call spare_level,$(TOP),$(ST_BUILD),$(ST_START),$(SP_START)/$(PARTITION).lef,$(ST_BUILD)/patch.tcl,$(SPARE)/patch.inputs.sha))

# ----------------------------------------------------------------------------
# Layouts and views
# ----------------------------------------------------------------------------
# The SRAM has no layout in the kit and stays an empty cell; the top takes
# the release's partition layout.
$(SP_BUILD)/final.gds: $(SP_BUILD)/final.def flow/common/gds_merge.py
	@start=$$(date +%s); \
	GRADE=lp $(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ --allow-empty 'fake.*' \
	  > $(SP_BUILD)/gds.log 2>&1 || { tail -20 $(SP_BUILD)/gds.log; exit 1; }; \
	echo "spare $(PARTITION) gds: $$(( $$(date +%s) - start )) s" | tee -a $(SP_BUILD)/run_times.txt

$(ST_BUILD)/final.gds: $(ST_BUILD)/final.def $(SP_BUILD)/final.gds $(SP_BUILD)/$(PARTITION).lef flow/common/gds_merge.py
	@start=$$(date +%s); \
	GRADE=lp $(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ \
	  --lef $(SP_BUILD)/$(PARTITION).lef --cells $(SP_BUILD)/final.gds --allow-empty 'fake.*' \
	  > $(ST_BUILD)/gds.log 2>&1 || { tail -20 $(ST_BUILD)/gds.log; exit 1; }; \
	echo "spare $(TOP) gds: $$(( $$(date +%s) - start )) s" | tee -a $(ST_BUILD)/run_times.txt

$(SP_BUILD)/$(PARTITION).lef: $(SP_BUILD)/final.odb $(SPARE_FLOW)/views.tcl
	@$(call spare_run,$(PARTITION),$(SP_BUILD),$(SPARE_FLOW)/views.tcl)

$(ST_BUILD)/$(TOP)_tt.lib $(ST_BUILD)/$(TOP)_ff.lib: $(ST_BUILD)/$(TOP)_ss.lib
$(ST_BUILD)/$(TOP)_%.lib: $(ST_BUILD)/final.odb $(ST_BUILD)/final.spef $(SPARE_FLOW)/views.tcl
	@LEVEL=$(TOP) GRADE=lp SPARE_DIR=$(ST_BUILD) CORNER=$* SDC_NO_DRIVERS=1 PARTITION_LIB=$(SPARE_VIEWS)/$(PARTITION)_$*.lib \
	  $(PNR_RUN) $(SPARE_FLOW)/views.tcl > $(ST_BUILD)/views_$*.log 2>&1 || { tail -20 $(ST_BUILD)/views_$*.log; exit 1; }
$(ST_BUILD)/$(TOP).lef: $(ST_BUILD)/$(TOP)_ss.lib ;

# The bump map and the scan record stay release 1.3's: the change order
# moves no bump and no scan flop.
$(ST_BUILD)/bumps.rpt $(ST_BUILD)/bumps.toml $(ST_BUILD)/scan_chains.txt: $(ST_BUILD)/%: $(ST_START)/%
	@cp $< $@
$(SP_BUILD)/scan_chains.txt: $(SP_BUILD)/%: $(SP_START)/%
	@cp $< $@

# Partition views from the partition's sign-off extraction, as for release 1.3
SPARE_VIEWS = $(SPARE)/partition_views

define spare_view_rule
$(SPARE_VIEWS)/$(PARTITION)_$(1).lib: handoff/timing_view.tcl flow/common/platform.tcl \
  $(SP_BUILD)/final.def build/signoff/$(PARTITION)_spare/report.json \
  constraints/$(PARTITION)_lp.func.sdc constraints/$(PARTITION).sdc constraints/derates.sdc
	@mkdir -p $(SPARE_VIEWS)
	@GRADE=lp LEVEL=$(PARTITION) CORNER=$(1) LAYOUT=$(SP_BUILD)/final.def \
	  SIGNOFF_RUN=build/signoff/$(PARTITION)_spare VIEW=$$@ $(PNR_RUN) handoff/timing_view.tcl \
	  > $(SPARE_VIEWS)/view_$(1).log 2>&1 || { tail -20 $(SPARE_VIEWS)/view_$(1).log; exit 1; }
	@grep -h '^timing view:' $(SPARE_VIEWS)/view_$(1).log
endef

$(foreach corner,ss tt ff,$(eval $(call spare_view_rule,$(corner))))

spare-top-layout: $(ST_BUILD)/final.gds $(ST_BUILD)/final.v $(addprefix $(ST_BUILD)/,bumps.rpt bumps.toml scan_chains.txt)
spare-partition: $(SP_BUILD)/final.gds $(SP_BUILD)/final.v $(SP_BUILD)/$(PARTITION).lef $(SP_BUILD)/scan_chains.txt
spare-partition-views: $(foreach corner,ss tt ff,$(SPARE_VIEWS)/$(PARTITION)_$(corner).lib)
spare-top: $(ST_BUILD)/final.gds $(ST_BUILD)/final.v $(addprefix $(ST_BUILD)/$(TOP),_ss.lib _tt.lib _ff.lib .lef) \
  $(addprefix $(ST_BUILD)/,bumps.rpt bumps.toml scan_chains.txt)

.PHONY: spare-partition spare-partition-views spare-top spare-top-layout

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
spare-config:
	@python3 spare/spare_config.py

spare-config-check:
	@python3 spare/spare_config.py --check

.PHONY: spare-config spare-config-check
include spare/revision.mk

# Cells and utilization of both levels against release 1.3's, with the
# spares apart from the design's cells
spare-size: $(SP_BUILD)/final.def $(ST_BUILD)/final.def
	@$(foreach level,$(PARTITION) $(TOP),python3 spare/spare_size.py --label $(level) --def build/$(level)_spare/final.def \
	  --start build/$(level)_lp/final.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef --lef $(SP_BUILD)/$(PARTITION).lef &&) true

.PHONY: spare-size

# Main figures of both levels' whole sign-off runs against release 1.3's
spare-report:
	@$(foreach level,$(PARTITION) $(TOP),python3 spare/compare.py --label $(level) \
	  --before build/signoff/$(level)_lp --after build/signoff/$(level)_spare &&) true

.PHONY: spare-report

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# The partition first; the top reads its views and counts it at the power
# that its run measured.
$(PARTITION)_spare-signoff: spare-partition $(SPARE)/design.json
	signoff run signoff/$(PARTITION)_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(TOP)_spare-signoff: spare-top spare-partition-views $(SPARE)/design.json
	@python3 spare/spare_config.py --partition-power build/signoff/$(PARTITION)_spare/report.json
	signoff run signoff/$(TOP)_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

spare-signoff:
	$(MAKE) $(PARTITION)_spare-signoff
	$(MAKE) spare-partition-views
	$(MAKE) $(TOP)_spare-signoff

.PHONY: $(PARTITION)_spare-signoff $(TOP)_spare-signoff spare-signoff

# ----------------------------------------------------------------------------
# Drop-in check against release 1.3
# ----------------------------------------------------------------------------
# Outline, pins, layers, places, bumps and the mean clk arrival at the top's
# registers at each corner, against release 1.3's layouts and its arrivals
# in spare/reference_arrivals.json (written from its top sign-off report,
# which spare-reference-check compares). No miss is listed.
SPARE_REFERENCE = spare/reference_arrivals.json
SPARE_DROPIN    = DROPIN_REF_LEF=$(SP_START)/$(PARTITION).lef \
  DROPIN_REF_PARTITION_DEF=$(SP_START)/final.def \
  DROPIN_REF_TOP_DEF=$(ST_START)/final.def \
  DROPIN_REF_BUMPS=$(ST_START)/bumps.toml \
  DROPIN_REF_REPORT=$(SPARE_REFERENCE) \
  DROPIN_NEW_LEF=$(SP_BUILD)/$(PARTITION).lef \
  DROPIN_NEW_PARTITION_DEF=$(SP_BUILD)/final.def \
  DROPIN_NEW_TOP_DEF=$(ST_BUILD)/final.def \
  DROPIN_NEW_BUMPS=$(ST_BUILD)/bumps.toml \
  DROPIN_NEW_REPORT=build/signoff/$(TOP)_spare/report.json \
  DROPIN_REPORT=$(SPARE)/dropin.txt \
  DROPIN_BAD=$(SPARE)/dropin_bad \
  DROPIN_PENDING_KEY=

spare-reference-check:
	@[ -f build/signoff/$(TOP)_lp/report.json ] \
	  || { echo "spare: no sign-off report of release 1.3's top to compare $(SPARE_REFERENCE) with"; exit 1; }
	@python3 lp/reference_arrivals.py --release 1.3 --check build/signoff/$(TOP)_lp/report.json

spare-dropin:
	@$(MAKE) --no-print-directory $(SPARE_DROPIN) grade-dropin

# A moved pin and a pin on another layer in copies of the release's files,
# and clk's SS arrival moved by 6 ps
spare-dropin-bad:
	@$(MAKE) --no-print-directory $(SPARE_DROPIN) grade-dropin-bad
	@$(MAKE) --no-print-directory $(SPARE_DROPIN) dropin-arrival-bad

.PHONY: spare-reference-check spare-dropin spare-dropin-bad

# ----------------------------------------------------------------------------
# Checks without layouts
# ----------------------------------------------------------------------------
# The revision check on the synthesized top, which holds the same tie pairs
# and cones as the final one, and the bench of the top on the patched
# sources; both run in CI.
spare-revision-synth: $(ST_BUILD)/synth.v
	@$(MAKE) --no-print-directory spare-revision spare-revision-bad REVISION_NETLIST=$(ST_BUILD)/synth.v

spare-bench: $(SPARE)/design.json
	signoff run signoff/$(TOP)_spare.toml --only lock,design,bench -j $(THREADS) --out build/signoff_$(TOP)_spare_bench

.PHONY: spare-revision-synth spare-bench
include spare/checks.mk
include spare/handoff.mk
