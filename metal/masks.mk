# ============================================================================
# masks.mk : mask layers, revision and spare list of release 1.5
# ============================================================================

# Layout under check. The targets read it and never rebuild it.
METAL_LAYOUT = $(MT_BUILD)

# ----------------------------------------------------------------------------
# Mask layers
# ----------------------------------------------------------------------------
# Release 1.4's top GDS against release 1.5's, cell by cell, with the layer
# names of the kit's layer map. The bad input moves one standard cell by a
# site in a copy of release 1.5's GDS, or of release 1.4's where release 1.5
# has no layout yet.
METAL_MASKS      = $(METAL)/masks
MASK_LAYER_MAPS  = $(addprefix $(FLOW_HOME)/platforms/asap7/KLayout/,asap7.lyp asap7.lyt)
MASK_BAD_CELL    = u_regfile.u_revision_tie1_low
MASK_BAD_SOURCE  = $(if $(wildcard $(METAL_LAYOUT)/final.gds),$(METAL_LAYOUT),$(ST_BUILD))

# $(call mask_layers,GDS,DEF,OPTIONS)
mask_layers = $(PYTHON_EXE) metal/mask_layers.py --before $(ST_BUILD)/final.gds --def-before $(ST_BUILD)/final.def \
  --after $(1) --def-after $(2) $(addprefix --layer-map ,$(MASK_LAYER_MAPS)) $(3)

metal-masks:
	@mkdir -p $(METAL_MASKS); rm -f $(METAL_MASKS)/mask_layers.txt
	@$(call mask_layers,$(METAL_LAYOUT)/final.gds,$(METAL_LAYOUT)/final.def,--list $(METAL_MASKS)/mask_layers.txt) \
	  | tee $(METAL_MASKS)/mask_layers.log; exit $${PIPESTATUS[0]}

# The run must fail on the moved cell by name and on base layers, so that
# a crash or another fault never counts as the expected failure.
metal-masks-bad:
	@mkdir -p $(METAL_MASKS)
	@$(PYTHON_EXE) metal/mask_layers.py --before $(MASK_BAD_SOURCE)/final.gds --def-before $(MASK_BAD_SOURCE)/final.def \
	  --move $(MASK_BAD_CELL) --moved $(METAL_MASKS)/moved.gds $(addprefix --layer-map ,$(MASK_LAYER_MAPS))
	@log=$(METAL_MASKS)/moved.log; \
	$(call mask_layers,$(METAL_MASKS)/moved.gds,$(MASK_BAD_SOURCE)/final.def,) > $$log 2>&1; status=$$?; \
	grep ': FAIL$$\|^CHECK' $$log; \
	if [ $$status -eq 1 ] && grep -q '^CHECK FAIL mask layers' $$log \
	  && grep -qF ' $(MASK_BAD_CELL) at ' $$log && grep -qE '^mask layers: \S+ +base +changed .*: FAIL$$' $$log; \
	then echo "metal-masks fails on $(MASK_BAD_CELL) moved by one site, as it must"; \
	else echo "CHECK FAIL metal-masks did not fail on $(MASK_BAD_CELL) moved by one site"; exit 1; fi

.PHONY: metal-masks metal-masks-bad

# ----------------------------------------------------------------------------
# Revision check
# ----------------------------------------------------------------------------
# Release 1.4's check on release 1.5's final netlist. ID[0] and IDCODE bits
# 28 and 29 have moved to the other cells of their pairs.
METAL_REVISION = $(METAL)/revision

METAL_REVISION_NETLIST ?= $(METAL_LAYOUT)/final.v

metal-revision metal-revision-bad: REVISION_NETLIST = $(METAL_REVISION_NETLIST)
metal-revision metal-revision-bad: REVISION_ID      = 43505203
metal-revision metal-revision-bad: REVISION_IDCODE  = 20001001

metal-revision: $(REVISION_CELLS) checks/revision_check.py checks/revision_tb.sv
	@$(revision_run) --work $(METAL_REVISION)/moved

metal-revision-bad: $(REVISION_CELLS) checks/revision_check.py checks/revision_tb.sv
	@mkdir -p $(METAL_REVISION)
	@$(revision_run) --work $(METAL_REVISION)/folded --fold '$(REVISION_FOLD)' > $(METAL_REVISION)/folded.log 2>&1; \
	status=$$?; cat $(METAL_REVISION)/folded.log; \
	if [ $$status -eq 1 ] && grep -qxF 'CHECK FAIL revision: 1 of 12 bits wrong ($(REVISION_FOLD))' $(METAL_REVISION)/folded.log; \
	then echo "metal-revision fails on a folded $(REVISION_FOLD), as it must"; \
	else echo "CHECK FAIL metal-revision did not fail on the folded $(REVISION_FOLD) alone"; exit 1; fi

.PHONY: metal-revision metal-revision-bad

# ----------------------------------------------------------------------------
# Spare distance and spare list
# ----------------------------------------------------------------------------
# The top alone, since the partition is release 1.4's. Spare cells that the
# change uses are marked, and their islands are left out of the distances.
METAL_DISTANCE = $(METAL)/distance

# $(call metal_distance,DEF,OPTIONS)
metal_distance = python3 checks/spare_distance.py --level $(TOP) --def $(1) --netlist $(METAL_LAYOUT)/final.v \
  --islands $(ST_BUILD)/islands.json --units spare/units.toml $(addprefix --lef ,$(SPARE_LEFS) $(SPARE_RAM_LEF)) \
  --lef $(SP_BUILD)/$(PARTITION).lef $(addprefix --clock ,$(SPARE_CLOCKS_$(TOP))) --mark-used $(2)

metal-distance:
	@mkdir -p $(METAL_DISTANCE)
	@$(call metal_distance,$(METAL_LAYOUT)/final.def,) | tee $(METAL_DISTANCE)/$(TOP).log; exit $${PIPESTATUS[0]}

metal-distance-bad:
	@mkdir -p $(METAL_DISTANCE); caught=0; expected=1; \
	moved=$(METAL_DISTANCE)/$(TOP)_moved.def; log=$(METAL_DISTANCE)/$(TOP)_moved.log; \
	$(call metal_distance,$(METAL_LAYOUT)/final.def,\
	  --move-unit '$(SPARE_BAD_UNIT_$(TOP))' --move-um $(SPARE_BAD_MOVE_UM) --moved-def $$moved) || exit 1; \
	$(call metal_distance,$$moved,) > $$log 2>&1; status=$$?; \
	grep ': FAIL$$\|^CHECK' $$log; \
	[ $$status -eq 1 ] && [ $$(grep -c ': FAIL$$' $$log) -eq 1 ] && grep -q '^CHECK FAIL spare distance' $$log \
	  && grep -qE '^spare distance: unit $(SPARE_BAD_UNIT_$(TOP)) +(control|other) .*: FAIL$$' $$log \
	  && caught=1; \
	$(call verdict_bad,metal-distance,islands moved from a control unit of the top)

# The list goes to the hand-off only from a layout that passes the check.
metal-list:
	@mkdir -p $(METAL_DISTANCE); list=$(METAL_DISTANCE)/$(TOP)_spare_list.csv; \
	$(call metal_distance,$(METAL_LAYOUT)/final.def,--list $$list) > $(METAL_DISTANCE)/$(TOP)_list.log 2>&1 \
	  || { rm -f $$list; grep ': FAIL$$\|cannot run\|^CHECK' $(METAL_DISTANCE)/$(TOP)_list.log; exit 1; }; \
	grep ' used \|^CHECK\|listed in' $(METAL_DISTANCE)/$(TOP)_list.log

.PHONY: metal-distance metal-distance-bad metal-list
