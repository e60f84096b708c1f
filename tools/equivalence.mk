# ============================================================================
# equivalence.mk : eqcheck of the placed partition against its RTL
# ============================================================================
# Needs PARTITION, PARTITION_RTL, PARTITION_GPL and the synthesis rules.

EQUIV_DIR  = build/$(PARTITION)$(G)/eqcheck
comma     := ,
EQUIV_LIBS = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(SLOW_LIBS))))]

# Netlist of the checkpoint and RTL reference, both without scan_out
$(EQUIV_DIR)/in/net.v: $(PARTITION_GPL) tools/eqcheck/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ REMOVE_PORTS="scan_out*" \
	  $(PNR_RUN) tools/eqcheck/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

$(EQUIV_DIR)/in/ref.v: build/$(PARTITION)$(G)/synth.inputs.sha
	@mkdir -p $(@D)
	$(PIN_CMD) gatesyn ref --top $(PARTITION) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(PARTITION_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one folder below. Only
# exit code 0 passes.
$(PARTITION)-equiv: $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/ref.v build/$(PARTITION)$(G)/synth.v tools/eqcheck/$(PARTITION).yaml
	rm -rf $(EQUIV_DIR)/in/hints && cp -r build/$(PARTITION)$(G)/synth_hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck/$(PARTITION).yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; exit $$status

equiv: $(PARTITION)-equiv

.PHONY: $(PARTITION)-equiv equiv
