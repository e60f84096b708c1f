# ============================================================================
# ir.mk : IR drop maps, IR results and test-mode power
# ============================================================================

IR_HANDOFF   = $(HANDOFF)/ir
IR_REPORTS   = $(foreach level,$(LEVELS),$(call handoff_signoff,$(level))/report.json)
IR_CONFIGS   = $(HANDOFF_PARTITION_CONFIG) $(HANDOFF_TOP_CONFIG)
IR_SCRIPTS   = handoff/drop_map.py handoff/ir_results.py
IR_IMAGES    = $(foreach level,$(LEVELS),doc/images/$(level)_ir_vdd.png)

# Macro views for the outlines and the partition's supply pins. They are
# read, not made: the maps follow the sign-off reports alone.
IR_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(HANDOFF_PARTITION_BUILD)/$(PARTITION).lef

# Map resolution in um a pixel
IR_PIXEL_$(PARTITION) = 0.25
IR_PIXEL_$(TOP)       = 0.6

.PHONY: ir-pictures handoff-ir mode-power

# ----------------------------------------------------------------------------
# VDD drop maps of the documents
# ----------------------------------------------------------------------------
doc/images/%_ir_vdd.png: build/signoff/%/report.json handoff/drop_map.py
	python3 handoff/drop_map.py --csv build/signoff/$*/ir/VDD.voltage.csv --def build/$*/final.def \
	  --report $< $(addprefix --lef ,$(IR_MACRO_LEFS)) --um-per-pixel $(IR_PIXEL_$*) --out $@

ir-pictures: $(IR_IMAGES)

# ----------------------------------------------------------------------------
# IR results for chip integration
# ----------------------------------------------------------------------------
$(IR_HANDOFF)/summary.rst: $(IR_REPORTS) $(IR_SCRIPTS) $(IR_CONFIGS)
	python3 handoff/ir_results.py --out $(IR_HANDOFF) --levels $(LEVELS) \
	  $(addprefix --macro-lef ,$(IR_MACRO_LEFS)) $(foreach level,$(LEVELS),--pixel $(level)=$(IR_PIXEL_$(level))) \
	  --source $(PARTITION)=$(HANDOFF_PARTITION_BUILD),$(HANDOFF_PARTITION_SIGNOFF),$(HANDOFF_PARTITION_CONFIG) \
	  --source $(TOP)=$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_CONFIG)

handoff-ir: $(IR_HANDOFF)/summary.rst

# ----------------------------------------------------------------------------
# Power of the test modes
# ----------------------------------------------------------------------------
# The scan shift and March C- netlist benches run again with a VCD dump of
# one window: shift once every chain holds known bits, BIST while the first
# partition's bist_active is high. Power is then read at the typical corner,
# for the top's own cells and for each partition from the same dump.
# The top under check is CHECK_TOP_BUILD (checks/checks.mk), which
# eco/own_checks.mk and lp/lp.mk set for release 1.1's and release 1.3's
# tops; the partition is the grade's.
MODE_POWER      ?= build/mode_power
MODE_TOP_BUILD   = $(CHECK_TOP_BUILD)
MODE_PART_BUILD  = build/$(PARTITION)$(G)
MODE_NETLISTS    = $(MODE_TOP_BUILD)/final.v $(MODE_PART_BUILD)/final.v
POWER_PARTITIONS = 0 1 2 3 4 5 6 7

# Clock period of checks/scan_shift_tb.sv
SCAN_PERIOD_NS   = 20

# $(call mode_power_level,DIR,MODE,BENCH): sets failed=1 on a miss
define mode_power_level
POWER_DB=$(MODE_TOP_BUILD)/final.odb POWER_SPEF=$(MODE_TOP_BUILD)/final.spef POWER_SDC=constraints/$(TOP)$(G).$(2).sdc \
  POWER_LIBS=$(MODE_PART_BUILD)/$(PARTITION)_tt.lib POWER_VCD=$(1)/activity.vcd POWER_SCOPE=$(3)/dut \
  POWER_NAME="$(TOP) $(2) own cells" $(PNR_RUN) handoff/mode_power.tcl > $(1)/power_$(TOP).log 2>&1 || failed=1; \
for k in $(POWER_PARTITIONS); do \
  POWER_DB=$(MODE_PART_BUILD)/final.odb POWER_SPEF=$(MODE_PART_BUILD)/final.spef \
    POWER_SDC=constraints/$(PARTITION)$(G).$(2).sdc POWER_VCD=$(1)/activity.vcd POWER_SCOPE=$(3)/dut/u_sc$$k \
    POWER_NAME="$(PARTITION) $(2) u_sc$$k" $(PNR_RUN) handoff/mode_power.tcl > $(1)/power_u_sc$$k.log 2>&1 || failed=1; \
done; \
grep -h '^mode power' $(1)/power_*.log
endef

mode-power: $(CHECK_CELLS)
	@failed=0; dir=$(MODE_POWER)/shift; mkdir -p $$dir; \
	python3 checks/scan_chains.py --cells $(CHECK_CELLS) --top $(TOP) $(addprefix --netlist ,$(MODE_NETLISTS)) \
	  --record $(PARTITION)=$(SC_RECORD) --record $(TOP)=$(TL_RECORD) --expect $$dir/scan_expect.svh \
	  > $$dir/structure.log 2>&1 || failed=1; \
	longest=$$(sed -n 's/.*LENGTH.*{\(.*\)}.*/\1/p' $$dir/scan_expect.svh | tr ', ' '\n\n' | sort -n | tail -1); \
	printf '%s\n' $(CHECK_MODELS) $(MODE_NETLISTS) checks/scan_shift_tb.sv handoff/activity_window.sv > $$dir/files.f; \
	$(CHECK_SIM) -f $$dir/files.f --top scan_shift_tb --top activity_window +incdir+$$dir +define+SCAN_TOP \
	  +activity_vcd=$$dir/activity.vcd +activity_from_ns=$$(( (longest + 2) * $(SCAN_PERIOD_NS) )) \
	  > $$dir/sim.log 2>&1 || failed=1; \
	grep '^activity\|^CHECK' $$dir/sim.log; grep -q '^CHECK PASS' $$dir/sim.log || failed=1; \
	$(call mode_power_level,$$dir,shift,scan_shift_tb); \
	dir=$(MODE_POWER)/mbist; mkdir -p $$dir; \
	printf '%s\n' $(CHECK_MODELS) $(MODE_NETLISTS) checks/mbist_netlist_tb.sv handoff/activity_window.sv > $$dir/files.f; \
	$(CHECK_SIM) -f $$dir/files.f --top mbist_netlist_tb --top activity_window \
	  +define+ACTIVITY_GATE=mbist_netlist_tb.dut.u_sc0.bist_active +activity_vcd=$$dir/activity.vcd \
	  > $$dir/sim.log 2>&1 || failed=1; \
	grep '^activity' $$dir/sim.log; grep -q '^activity window closes' $$dir/sim.log || failed=1; \
	$(call mode_power_level,$$dir,mbist,mbist_netlist_tb); \
	[ $$failed -eq 0 ]
