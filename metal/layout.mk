# ============================================================================
# layout.mk : change order and views of release 1.5's top
# ============================================================================

METAL_FLOW  = flow/metal
METAL_QUERY = $(METAL)/query

# ----------------------------------------------------------------------------
# Nets and islands by query
# ----------------------------------------------------------------------------
# The flag's input nets are found by their function in release 1.4's final
# netlist, and its islands by distance.
$(eval $(call stage_inputs,metal,query,$(MT_START)/final.v $(MT_START)/final.def $(MT_START)/islands.json \
  metal/query.py,$(LP_SLOW_LIBS)))

$(METAL_QUERY)/nets.tcl: $(METAL)/query.inputs.sha
	@mkdir -p $(@D)
	@python3 metal/query.py --netlist $(MT_START)/final.v --def $(MT_START)/final.def \
	  --islands $(MT_START)/islands.json --liberty $(LP_SLOW_LIBS) \
	  --json $(METAL_QUERY)/query.json --tcl $@ > $(METAL_QUERY)/query.log; \
	  status=$$?; cat $(METAL_QUERY)/query.log; exit $$status
$(METAL_QUERY)/query.json: $(METAL_QUERY)/nets.tcl ;

metal-query: $(METAL_QUERY)/nets.tcl

.PHONY: metal-query

# ----------------------------------------------------------------------------
# Change order and final database
# ----------------------------------------------------------------------------
# Both stages run with release 1.3's settings (GRADE=lp), as release 1.4's
# change order did, on release 1.4's routed and filled top.
# $(call metal_run,SCRIPT)
metal_run = start=$$(date +%s); \
	LEVEL=$(TOP) GRADE=lp METAL_DIR=$(MT_BUILD) METAL_START=$(MT_START)/final.odb METAL_NETS=$(METAL_QUERY)/nets.tcl \
	  $(PNR_RUN) $(1) > $(MT_BUILD)/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -40 $(MT_BUILD)/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "metal $(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee -a $(MT_BUILD)/run_times.txt

$(eval $(call stage_inputs,metal,change_order,$(METAL)/query.inputs.sha $(METAL_FLOW)/change_order.tcl \
  $(METAL_FLOW)/connections.tcl flow/common/platform.tcl flow/common/change_order.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clock_balance.tcl,))
$(METAL)/change_order.inputs.sha: $(METAL_QUERY)/nets.tcl $(MT_START)/final.odb

$(MT_BUILD)/change_order.odb: $(METAL)/change_order.inputs.sha
	@mkdir -p $(@D)
	@$(call metal_run,$(METAL_FLOW)/change_order.tcl)
	@grep '^change order:' $(MT_BUILD)/change_order.log

$(eval $(call stage_inputs,metal,final,$(METAL)/change_order.inputs.sha $(METAL_FLOW)/final.tcl,))
$(METAL)/final.inputs.sha: $(MT_BUILD)/change_order.odb

$(MT_BUILD)/final.odb: $(METAL)/final.inputs.sha
	@$(call metal_run,$(METAL_FLOW)/final.tcl)
	@head -2 $(MT_BUILD)/final_timing.rpt
$(MT_BUILD)/final.def $(MT_BUILD)/final.v $(MT_BUILD)/final.spef: $(MT_BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
# The partition is release 1.4's, its layout and views as they stand.
$(MT_BUILD)/final.gds: $(MT_BUILD)/final.def $(SP_BUILD)/final.gds $(SP_BUILD)/$(PARTITION).lef flow/common/gds_merge.py
	@start=$$(date +%s); \
	GRADE=lp $(PIN_CMD) $(PYTHON_EXE) flow/common/gds_merge.py --def $< --gds $@ \
	  --lef $(SP_BUILD)/$(PARTITION).lef --cells $(SP_BUILD)/final.gds --allow-empty 'fake.*' \
	  > $(MT_BUILD)/gds.log 2>&1 || { tail -20 $(MT_BUILD)/gds.log; exit 1; }; \
	echo "metal gds: $$(( $$(date +%s) - start )) s" | tee -a $(MT_BUILD)/run_times.txt

$(MT_BUILD)/$(TOP)_tt.lib $(MT_BUILD)/$(TOP)_ff.lib: $(MT_BUILD)/$(TOP)_ss.lib
$(MT_BUILD)/$(TOP)_%.lib: $(MT_BUILD)/final.odb $(MT_BUILD)/final.spef $(SPARE_FLOW)/views.tcl
	@LEVEL=$(TOP) GRADE=lp SPARE_DIR=$(MT_BUILD) CORNER=$* SDC_NO_DRIVERS=1 PARTITION_LIB=$(SPARE_VIEWS)/$(PARTITION)_$*.lib \
	  $(PNR_RUN) $(SPARE_FLOW)/views.tcl > $(MT_BUILD)/views_$*.log 2>&1 || { tail -20 $(MT_BUILD)/views_$*.log; exit 1; }
$(MT_BUILD)/$(TOP).lef: $(MT_BUILD)/$(TOP)_ss.lib ;

# Bumps and scan chains are release 1.4's: no bump and no scan flop moves.
$(MT_BUILD)/bumps.rpt $(MT_BUILD)/bumps.toml $(MT_BUILD)/scan_chains.txt: $(MT_BUILD)/%: $(MT_START)/%
	@mkdir -p $(@D)
	@cp $< $@

metal-top-layout: $(MT_BUILD)/final.gds $(MT_BUILD)/final.v $(addprefix $(MT_BUILD)/,bumps.rpt bumps.toml scan_chains.txt)
metal-top: metal-top-layout $(addprefix $(MT_BUILD)/$(TOP),_ss.lib _tt.lib _ff.lib .lef)

.PHONY: metal-top-layout metal-top

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------
# Spare cells by island, touched nets and neighbours with their layers, and
# the slack that the flag's endpoints can expect at SS and FF, all from
# release 1.4's database before the change order.
METAL_ESTIMATE = $(METAL)/estimate

$(METAL_ESTIMATE)/slack_%.txt: $(METAL_QUERY)/nets.tcl $(MT_START)/final.odb $(METAL_FLOW)/estimate.tcl $(METAL_FLOW)/connections.tcl
	@mkdir -p $(@D)
	@LEVEL=$(TOP) GRADE=lp CORNER=$* METAL_ESTIMATE=$(METAL_ESTIMATE) METAL_START=$(MT_START)/final.odb \
	  METAL_NETS=$(METAL_QUERY)/nets.tcl PARTITION_LIB=$(SPARE_VIEWS)/$(PARTITION)_$*.lib \
	  $(PNR_RUN) $(METAL_FLOW)/estimate.tcl > $(METAL_ESTIMATE)/slack_$*.log 2>&1 \
	  || { tail -20 $(METAL_ESTIMATE)/slack_$*.log; exit 1; }

metal-estimate: $(METAL_ESTIMATE)/slack_ss.txt $(METAL_ESTIMATE)/slack_ff.txt $(METAL_QUERY)/query.json metal/estimate.py
	@python3 metal/estimate.py --query $(METAL_QUERY)/query.json --def $(MT_START)/final.def \
	  --netlist $(MT_START)/final.v --slack $(METAL_ESTIMATE)/slack_ss.txt $(METAL_ESTIMATE)/slack_ff.txt \
	  --report $(METAL_ESTIMATE)/estimate.txt

.PHONY: metal-estimate
