# ============================================================================
# handoff.mk : hand-off of release 1.4
# ============================================================================
# The hand-off of handoff/handoff.mk in a make with GRADE=lp, so that its
# scripts take release 1.3's settings, cells and constraints
# (constraints/LEVEL_lp.MODE.sdc, unchanged in this release). Both levels
# come from the change order's folders and their whole sign-off runs, the
# partition's timing views from its sign-off extraction, as the top signed
# off on them. The release adds the spare list and the drop-in report
# against release 1.3 as notes.

SPARE_LIST ?= $(foreach level,$(PARTITION) $(TOP),$(SPARE)/distance/$(level)_spare_list.csv)

SPARE_HANDOFF_NOTES = $(SPARE_LIST) $(SPARE)/dropin.txt

# ----------------------------------------------------------------------------
# Files read
# ----------------------------------------------------------------------------
# The layouts, views, runs and notes are checked for before the hand-off
# writes anything, and this target makes none of them, because in the
# hand-off's make every file of release 1.3 has the flow's rules behind it.
SPARE_HANDOFF_FILES = \
  $(addprefix $(SP_BUILD)/,final.def final.gds final.v $(PARTITION).lef scan_chains.txt) \
  $(addprefix $(ST_BUILD)/,final.def final.gds final.v $(TOP).lef scan_chains.txt) \
  $(foreach corner,ss tt ff,$(ST_BUILD)/$(TOP)_$(corner).lib $(SPARE_VIEWS)/$(PARTITION)_$(corner).lib) \
  build/signoff/$(PARTITION)_spare/report.json build/signoff/$(TOP)_spare/report.json \
  $(SPARE_HANDOFF_NOTES)

# A note older than either layout was written from another one.
spare-handoff-files:
	@for file in $(SPARE_HANDOFF_FILES); do \
	  [ -f $$file ] || { echo "handoff-spare: $$file is missing"; exit 1; }; \
	done
	@for note in $(SPARE_HANDOFF_NOTES); do for layout in $(SP_BUILD)/final.def $(ST_BUILD)/final.def; do \
	  [ $$note -nt $$layout ] || { echo "handoff-spare: $$note is older than $$layout"; exit 1; }; \
	done; done

.PHONY: spare-handoff-files

# ----------------------------------------------------------------------------
# Hand-off of the release
# ----------------------------------------------------------------------------
# The partition views are read as they stand, because the top signed off on
# them. The view report compares them with release 1.3's flow views, on
# which the change order timed the top. The test view leaves the spare
# flops off the chains, as the scan check does.
SPARE_HANDOFF = GRADE=lp HANDOFF_TOP_SOURCE=grade HANDOFF=build/handoff_spare \
  HANDOFF_VIEWS=$(SPARE_VIEWS) HANDOFF_NOTES="$(SPARE_HANDOFF_NOTES)" CHECKS_BUILD=$(SPARE)/checks \
  HANDOFF_PARTITION_BUILD=$(SP_BUILD) \
  HANDOFF_PARTITION_SIGNOFF=build/signoff/$(PARTITION)_spare \
  HANDOFF_PARTITION_CONFIG=signoff/$(PARTITION)_spare.toml \
  HANDOFF_TOP_BUILD=$(ST_BUILD) \
  HANDOFF_TOP_SIGNOFF=build/signoff/$(TOP)_spare \
  HANDOFF_TOP_CONFIG=signoff/$(TOP)_spare.toml \
  HANDOFF_TOP_MAKE=spare-handoff-files \
  HANDOFF_LAYOUT_VIEWS=$(SP_START) \
  HANDOFF_MAKE_VIEWS= \
  SCAN_OFF_CHAIN='spare*_dff*' \
  SCAN_OFF_CHAIN_REASON="spare flops have their clock, data, scan input and scan enable tied low"

# The hand-off rule makes the flow's partition views first, which in this
# make are release 1.3's, and then the views that it ships, so these
# targets are taken as made.
SPARE_HANDOFF_MADE = $(PARTITION)-views $(foreach corner,ss tt ff,$(SPARE_VIEWS)/$(PARTITION)_$(corner).lib)

handoff-spare:
	@$(MAKE) --no-print-directory $(addprefix --assume-old=,$(SPARE_HANDOFF_MADE)) $(SPARE_HANDOFF) handoff

handoff-sdc-check-spare:
	@$(MAKE) --no-print-directory $(SPARE_HANDOFF) handoff-sdc-check

handoff-sdc-check-bad-spare:
	@$(MAKE) --no-print-directory $(SPARE_HANDOFF) handoff-sdc-check-bad

.PHONY: handoff-spare handoff-sdc-check-spare handoff-sdc-check-bad-spare
