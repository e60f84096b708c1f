# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# Top under check: its RTL, its build folder (final.v, final.def and
# scan_chains.txt) and the values of its ID register and IDCODE. They hold
# release 1.0 by default, and eco/own_checks.mk sets them for the ECO'd top.
# The partition's build folder is the grade's unless a release names
# another.
CHECK_TOP_RTL         = $(TOP_RTL)
CHECK_TOP_BUILD       = build/$(TOP)
CHECK_TOP_ID          = 43505201
CHECK_TOP_IDCODE      = 10001001
CHECK_PARTITION_BUILD = build/$(PARTITION)$(G)

CHECKS_BUILD = build/checks
CHECK_CELLS  = $(CHECKS_BUILD)/liberty_cells.v
CHECK_LIBS   = $(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))
CHECK_MODELS = $(CHECK_CELLS) checks/cell_models.v rtl/macros/fakeregfile_64x64.v
CHECK_RTL    = $(CHECK_TOP_RTL) rtl/macros/fakeregfile_64x64.v checks/cell_models.v $(CHECK_CELLS)
SC_RECORD    = $(CHECK_PARTITION_BUILD)/scan_chains.txt
TL_RECORD    = $(CHECK_TOP_BUILD)/scan_chains.txt

# Planted SRAM fault of the netlist run (partition 5, SRAM B), the level
# and chain bypassed in the broken-chain run and the subcarrier whose
# rx_valid is driven unknown
MBIST_FAULT      ?= 11
SCAN_BREAK_LEVEL ?= $(PARTITION)
SCAN_BREAK       ?= 1
XPROP_INJECT     ?= 3

OWN_CHECKS = check-scan check-xprop check-mbist-netlist check-slvt check-loop

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) \
  check-mutant-proof check-mutant-proof-bad

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
$(CHECK_CELLS): tools/checks.mk
	@mkdir -p $(@D)
	@$(CELL_MODEL_RUN) $@ $(CHECK_LIBS)
	@sed -i '1i // liberty_cells.v : written by checks/checks.mk from the slow-corner Liberty' $@

# Shell: sets partition_netlist and top_netlist to the routed netlists, else
# to the placed ones. The top's placed netlist is written from its checkpoint.
define pick_netlists
mkdir -p $(CHECKS_BUILD); \
partition_netlist=; \
for stage in final detail_place; do \
  candidate=$(CHECK_PARTITION_BUILD)/$$stage.v; \
  [ -z "$$partition_netlist" ] && [ -f $$candidate ] && partition_netlist=$$candidate; \
done; \
top_netlist=; \
if [ -f $(CHECK_TOP_BUILD)/final.v ]; then \
  top_netlist=$(CHECK_TOP_BUILD)/final.v; \
elif [ -f $(CHECK_TOP_BUILD)/detail_place.odb ]; then \
  top_netlist=$(CHECKS_BUILD)/slioch_cpr_placed.v; \
  NETLIST_ODB=$(CHECK_TOP_BUILD)/detail_place.odb NETLIST_OUT=$$top_netlist $(PNR_RUN) checks/placed_netlist.tcl \
    > $(CHECKS_BUILD)/placed_netlist.log 2>&1 || { tail -20 $(CHECKS_BUILD)/placed_netlist.log; top_netlist=; }; \
fi; \
echo "netlists: $${partition_netlist:-none} and $${top_netlist:-none}"
endef

# $(call check_sim,DIR,BENCH,FILES,OPTIONS): one simulation with its log in
# DIR/sim.log. True only for a clean exit with a CHECK PASS line.
define check_sim
mkdir -p $(1); printf '%s\n' $(3) > $(1)/files.f; \
$(CHECK_SIM) -f $(1)/files.f --top $(2) $(4) > $(1)/sim.log 2>&1; status=$$?; \
[ $$status -eq 0 ] && grep -q '^CHECK PASS' $(1)/sim.log
endef

# $(call check_sim_fails,...): the same, true only where the bench ran and
# reported a failure, so that a tool error never counts as the expected miss
define check_sim_fails
mkdir -p $(1); printf '%s\n' $(3) > $(1)/files.f; \
$(CHECK_SIM) -f $(1)/files.f --top $(2) $(4) > $(1)/sim.log 2>&1; status=$$?; \
[ $$status -ne 0 ] && grep -q '^CHECK FAIL' $(1)/sim.log
endef

# $(call verdict,NAME): closes a recipe on the shell variable failed
define verdict
if [ $$failed -eq 0 ]; then echo "CHECK PASS $(1)"; else echo "CHECK FAIL $(1)"; exit 1; fi
endef

# $(call verdict_bad,NAME,CASE): closes a negative run on the shell variable
# caught, which counts the parts that failed as they must out of expected
define verdict_bad
if [ $$caught -eq $$expected ]; then echo "$(1) fails on $(2), as it must"; \
else echo "CHECK FAIL $(1) passed $(2)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# Scan flops whose instance names match SCAN_OFF_CHAIN may stay off the
# chains for the written reason, provided that their clock, data, scan input
# and scan enable are tied low. Empty before release 1.4.
SCAN_OFF_CHAIN        =
SCAN_OFF_CHAIN_REASON =
scan_off_chain        = $(if $(SCAN_OFF_CHAIN),--off-chain '$(SCAN_OFF_CHAIN)' --off-chain-reason '$(SCAN_OFF_CHAIN_REASON)')

# One flop of the top, named exactly by SCAN_FLAG_FLOP, may stay off the
# chains with its clock and data in use, provided that its scan enable and
# scan input are tied low. Empty before release 1.5. It is passed to the
# top's runs alone, because the partition holds spare flops of the same
# names.
SCAN_FLAG_FLOP   =
SCAN_FLAG_REASON =
scan_flag        = $(if $(SCAN_FLAG_FLOP),--flag-flop '$(SCAN_FLAG_FLOP)' --flag-reason '$(SCAN_FLAG_REASON)')

# $(call scan_level,LEVEL,NETLISTS,RECORDS,OPTIONS): chain trace and shift
# simulation of one level; sets failed=1 on a miss
define scan_level
mkdir -p $(CHECKS_BUILD)/scan_$(1); \
python3 checks/scan_chains.py --cells $(CHECK_CELLS) --top $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --record ,$(3)) $(scan_off_chain) $(if $(filter $(TOP),$(1)),$(scan_flag)) \
  --expect $(CHECKS_BUILD)/scan_$(1)/scan_expect.svh \
  > $(CHECKS_BUILD)/scan_$(1)/structure.log 2>&1 || failed=1; \
grep -v ': ok$$' $(CHECKS_BUILD)/scan_$(1)/structure.log; \
$(call check_sim,$(CHECKS_BUILD)/scan_$(1),scan_shift_tb,$(CHECK_MODELS) $(2) checks/scan_shift_tb.sv,\
  +incdir+$(CHECKS_BUILD)/scan_$(1) $(4)) || { failed=1; tail -5 $(CHECKS_BUILD)/scan_$(1)/sim.log; }; \
grep '^scan chain.*FAIL\|^CHECK' $(CHECKS_BUILD)/scan_$(1)/sim.log
endef

check-scan: $(CHECK_CELLS)
	@$(pick_netlists); failed=0; \
	[ -n "$$partition_netlist" ] && [ -n "$$top_netlist" ] || failed=1; \
	$(call scan_level,cpr_subcarrier,$$partition_netlist,cpr_subcarrier=$(SC_RECORD),); \
	$(call scan_level,slioch_cpr,$$top_netlist $$partition_netlist,\
	  cpr_subcarrier=$(SC_RECORD) slioch_cpr=$(TL_RECORD),+define+SCAN_TOP); \
	$(call verdict,check-scan)

# One flop of a chain of SCAN_BREAK_LEVEL bypassed: the trace and the shift
# must fail. The top's copy runs with the partition netlist beside it.
break_top      = $(filter $(TOP),$(SCAN_BREAK_LEVEL))
break_source   = $(if $(break_top),$$top_netlist,$$partition_netlist)
break_netlists = $$dir/$(SCAN_BREAK_LEVEL).v $(if $(break_top),$$partition_netlist)
break_records  = $(addprefix --record ,$(PARTITION)=$(SC_RECORD) $(if $(break_top),$(TOP)=$(TL_RECORD)))

check-scan-bad: $(CHECK_CELLS)
	@$(pick_netlists); dir=$(CHECKS_BUILD)/scan_broken; mkdir -p $$dir; \
	python3 checks/scan_chains.py --cells $(CHECK_CELLS) --top $(SCAN_BREAK_LEVEL) --netlist $(break_source) \
	  $(break_records) --break-chain $(SCAN_BREAK) --broken $$dir/$(SCAN_BREAK_LEVEL).v || exit 1; \
	caught=0; expected=2; \
	python3 checks/scan_chains.py --cells $(CHECK_CELLS) --top $(SCAN_BREAK_LEVEL) $(addprefix --netlist ,$(break_netlists)) \
	  $(break_records) $(scan_off_chain) $(if $(break_top),$(scan_flag)) --expect $$dir/scan_expect.svh \
	  > $$dir/structure.log 2>&1 \
	  || caught=$$((caught + 1)); \
	grep -v ': ok$$' $$dir/structure.log; \
	$(call check_sim_fails,$$dir,scan_shift_tb,$(CHECK_MODELS) $(break_netlists) checks/scan_shift_tb.sv,\
	  +incdir+$$dir $(if $(break_top),+define+SCAN_TOP)) && caught=$$((caught + 1)); \
	grep '^scan chain.*FAIL\|^CHECK' $$dir/sim.log; \
	$(call verdict_bad,check-scan,a broken chain)

# ----------------------------------------------------------------------------
# Four-state simulation of the top RTL
# ----------------------------------------------------------------------------
XPROP_VALUES = +id_value=$(CHECK_TOP_ID) +idcode_value=$(CHECK_TOP_IDCODE)

check-xprop: $(CHECK_RTL) checks/xprop_tb.sv
	@failed=0; \
	$(call check_sim,$(CHECKS_BUILD)/xprop,xprop_tb,$(CHECK_RTL) checks/xprop_tb.sv,$(XPROP_VALUES)) || failed=1; \
	grep '^unknown\|^stimulus\|^CHECK' $(CHECKS_BUILD)/xprop/sim.log || tail -5 $(CHECKS_BUILD)/xprop/sim.log; \
	$(call verdict,check-xprop)

check-xprop-bad: $(CHECK_RTL) checks/xprop_tb.sv
	@caught=0; expected=1; \
	$(call check_sim_fails,$(CHECKS_BUILD)/xprop_bad,xprop_tb,$(CHECK_RTL) checks/xprop_tb.sv,\
	  +inject_x=$(XPROP_INJECT) $(XPROP_VALUES)) && caught=1; \
	grep '^unknown\|^CHECK' $(CHECKS_BUILD)/xprop_bad/sim.log | head -8; \
	$(call verdict_bad,check-xprop,an unknown rx_valid)

# ----------------------------------------------------------------------------
# March C- on the netlist from the test access port
# ----------------------------------------------------------------------------
# $(call mbist_runs,RUN=PLUSARG:PLUSARG ...,CHECK): netlist runs side by
# side, one folder each under build/checks, judged by check_sim or check_sim_fails. A
# run that meets its judgement leaves the file met in its folder.
MBIST_FILES = $(CHECK_MODELS) $$partition_netlist $$top_netlist checks/mbist_netlist_tb.sv

define mbist_runs
for run in $(1); do \
  name=$${run%%=*}; plusargs=$$(echo $${run#*=} | tr : ' '); dir=$(CHECKS_BUILD)/$$name; rm -f $$dir/met; \
  { $(call $(2),$$dir,mbist_netlist_tb,$(MBIST_FILES),$$plusargs) && touch $$dir/met; } & \
done; wait
endef

check-mbist-netlist: $(CHECK_CELLS)
	@$(pick_netlists); failed=0; \
	[ -n "$$partition_netlist" ] && [ -n "$$top_netlist" ] || failed=1; \
	$(call mbist_runs,mbist_clean= mbist_fault=+sram_fault=$(MBIST_FAULT):+expect_fault=$(MBIST_FAULT),check_sim); \
	for run in mbist_clean mbist_fault; do \
	  [ -f $(CHECKS_BUILD)/$$run/met ] || failed=1; \
	  grep '^memory BIST\|^CHECK\|^fakeregfile' $(CHECKS_BUILD)/$$run/sim.log || tail -5 $(CHECKS_BUILD)/$$run/sim.log; \
	done; \
	$(call verdict,check-mbist-netlist)

# Flags are compared exactly: a fault expected where none is planted must
# fail, and so must a planted fault where none is expected.
MBIST_BAD_RUNS = mbist_missed=+expect_fault=$(MBIST_FAULT) mbist_unexpected=+sram_fault=$(MBIST_FAULT)

check-mbist-netlist-bad: $(CHECK_CELLS)
	@$(pick_netlists); caught=0; expected=2; \
	$(call mbist_runs,$(MBIST_BAD_RUNS),check_sim_fails); \
	for run in mbist_missed mbist_unexpected; do \
	  [ -f $(CHECKS_BUILD)/$$run/met ] && caught=$$((caught + 1)); \
	  grep '^memory BIST\|^CHECK' $(CHECKS_BUILD)/$$run/sim.log || tail -5 $(CHECKS_BUILD)/$$run/sim.log; \
	done; \
	$(call verdict_bad,check-mbist-netlist,a fault flag that differs from the planted fault)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt:
	@python3 checks/slvt_share.py --build $(TOP)=$(CHECK_TOP_BUILD) --build $(PARTITION)=$(CHECK_PARTITION_BUILD)

check-slvt-bad: tests/cases/negative/slvt_high.def
	@caught=0; expected=1; \
	python3 checks/slvt_share.py --build $(TOP)=$(CHECK_TOP_BUILD) --def cpr_subcarrier=$< || caught=1; \
	$(call verdict_bad,check-slvt,a partition at 40% SLVT)

# ----------------------------------------------------------------------------
# Estimate loop length
# ----------------------------------------------------------------------------
check-loop: $(CHECK_RTL) checks/loop_length_tb.sv
	@failed=0; \
	$(call check_sim,$(CHECKS_BUILD)/loop,loop_length_tb,$(CHECK_RTL) checks/loop_length_tb.sv,) || failed=1; \
	grep '^partition 0\|^CHECK' $(CHECKS_BUILD)/loop/sim.log || tail -5 $(CHECKS_BUILD)/loop/sim.log; \
	$(call verdict,check-loop)

# The estimator with three more phase registers, patched into a copy
LOOP_ESTIMATOR = $(filter %cpr_estimator.v,$(CHECK_TOP_RTL))

check-loop-bad: $(CHECK_RTL) checks/loop_length_tb.sv tests/cases/negative/loop_long.patch
	@dir=$(CHECKS_BUILD)/loop_bad; mkdir -p $$dir; caught=0; expected=1; \
	patch -s -o - $(LOOP_ESTIMATOR) tests/cases/negative/loop_long.patch > $$dir/cpr_estimator.v || exit 1; \
	$(call check_sim_fails,$$dir,loop_length_tb,\
	  $(filter-out $(LOOP_ESTIMATOR),$(CHECK_RTL)) $$dir/cpr_estimator.v checks/loop_length_tb.sv,) && caught=1; \
	grep '^partition 0\|^CHECK' $$dir/sim.log; \
	$(call verdict_bad,check-loop,three more registers in the loop)

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------
# The derotator, the reset synchronizer, the deskew line and the angle
# array against copies that hold a surviving mutant, and the range of the
# phase delay's tap index, proved on copies under build/checks. The
# synchronizer's kit cells are read from the kit's models under FLOW_HOME.
MUTANT_PROOF_RTL = rtl/cpr_derotator.v rtl/cpr_phase_delay.v rtl/cpr_reset_sync.v rtl/cpr_deskew.v \
  rtl/cpr_line_ram.v rtl/macros/fakeregfile_64x64.v rtl/cpr_angle_array.v rtl/cpr_angle_unit.v \
  rtl/cpr_clock_gate.v rtl/cpr_subcarrier.v checks/cell_models.v

check-mutant-proof: checks/mutant_proof.py $(MUTANT_PROOF_RTL)
	@python3 checks/mutant_proof.py --output $(CHECKS_BUILD)/mutant_proof

check-mutant-proof-bad: checks/mutant_proof.py $(MUTANT_PROOF_RTL)
	@caught=0; expected=1; \
	python3 checks/mutant_proof.py --bad --output $(CHECKS_BUILD)/mutant_proof_bad && caught=1; \
	$(call verdict_bad,check-mutant-proof,two bounds that the design crosses and five mutants that change its outputs)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs even where an earlier one failed.
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "own checks failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-checks-bad:
	@passed=0; failed=0; \
	for check in $(addsuffix -bad,$(OWN_CHECKS)); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
