# ============================================================================
# handoff.mk : hand-off of release 1.5
# ============================================================================
# The hand-off of handoff/handoff.mk in a make with GRADE=lp, as release
# 1.4's, with release 1.5's top and release 1.4's partition. The release
# adds its spare list with the used cells marked, the mask layers that
# changed and the drop-in report against release 1.4 as notes.

METAL_HANDOFF_NOTES = $(SPARE)/distance/$(PARTITION)_spare_list.csv $(METAL)/distance/$(TOP)_spare_list.csv \
  $(METAL)/masks/mask_layers.txt $(METAL)/dropin.txt

# ----------------------------------------------------------------------------
# Files read
# ----------------------------------------------------------------------------
METAL_HANDOFF_FILES = \
  $(addprefix $(SP_BUILD)/,final.def final.gds final.v $(PARTITION).lef scan_chains.txt) \
  $(addprefix $(MT_BUILD)/,final.def final.gds final.v $(TOP).lef scan_chains.txt) \
  $(foreach corner,ss tt ff,$(MT_BUILD)/$(TOP)_$(corner).lib $(SPARE_VIEWS)/$(PARTITION)_$(corner).lib) \
  build/signoff/$(PARTITION)_spare/report.json build/signoff/$(TOP)_metal/report.json \
  $(METAL_HANDOFF_NOTES)

# A note of the top older than its layout was written from another one.
metal-handoff-files:
	@for file in $(METAL_HANDOFF_FILES); do \
	  [ -f $$file ] || { echo "handoff-metal: $$file is missing"; exit 1; }; \
	done
	@for note in $(filter-out $(SPARE)/%,$(METAL_HANDOFF_NOTES)); do \
	  [ $$note -nt $(MT_BUILD)/final.def ] || { echo "handoff-metal: $$note is older than $(MT_BUILD)/final.def"; exit 1; }; \
	done

.PHONY: metal-handoff-files

# ----------------------------------------------------------------------------
# Hand-off of the release
# ----------------------------------------------------------------------------
# The test view leaves the spare flops off the chains, as the scan check
# does, and names the slip flag as unscanned.
METAL_HANDOFF = GRADE=lp HANDOFF_TOP_SOURCE=grade HANDOFF=build/handoff_metal \
  HANDOFF_VIEWS=$(SPARE_VIEWS) HANDOFF_NOTES="$(METAL_HANDOFF_NOTES)" CHECKS_BUILD=$(METAL)/checks \
  HANDOFF_PARTITION_BUILD=$(SP_BUILD) \
  HANDOFF_PARTITION_SIGNOFF=build/signoff/$(PARTITION)_spare \
  HANDOFF_PARTITION_CONFIG=signoff/$(PARTITION)_spare.toml \
  HANDOFF_TOP_BUILD=$(MT_BUILD) \
  HANDOFF_TOP_SIGNOFF=build/signoff/$(TOP)_metal \
  HANDOFF_TOP_CONFIG=signoff/$(TOP)_metal.toml \
  HANDOFF_TOP_MAKE=metal-handoff-files \
  HANDOFF_LAYOUT_VIEWS=$(SP_START) \
  HANDOFF_MAKE_VIEWS= \
  SCAN_OFF_CHAIN='spare*_dff*' \
  SCAN_OFF_CHAIN_REASON="spare flops have their clock, data, scan input and scan enable tied low" \
  $(METAL_TEST_VIEW)

METAL_HANDOFF_MADE = $(PARTITION)-views $(foreach corner,ss tt ff,$(SPARE_VIEWS)/$(PARTITION)_$(corner).lib)

handoff-metal:
	@$(MAKE) --no-print-directory $(addprefix --assume-old=,$(METAL_HANDOFF_MADE)) $(METAL_HANDOFF) handoff

handoff-sdc-check-metal:
	@$(MAKE) --no-print-directory $(METAL_HANDOFF) handoff-sdc-check

handoff-sdc-check-bad-metal:
	@$(MAKE) --no-print-directory $(METAL_HANDOFF) handoff-sdc-check-bad

.PHONY: handoff-metal handoff-sdc-check-metal handoff-sdc-check-bad-metal
