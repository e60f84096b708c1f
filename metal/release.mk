# ============================================================================
# release.mk : sign-off, drop-in and reports of release 1.5
# ============================================================================

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
metal-config:
	@python3 metal/metal_config.py

metal-config-check:
	@python3 metal/metal_config.py --check

.PHONY: metal-config metal-config-check

# ----------------------------------------------------------------------------
# Sign-off of the top
# ----------------------------------------------------------------------------
# The partition is release 1.4's: the top reads its sign-off views and its
# whole run's verdict, and counts it at the power that the run measured.
$(TOP)_metal-signoff: metal-top spare-partition-views $(METAL)/design.json $(MT_BUILD)/synth.v
	@python3 spare/spare_config.py --partition-power build/signoff/$(PARTITION)_spare/report.json
	signoff run signoff/$(TOP)_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS)

metal-signoff: $(TOP)_metal-signoff

# The bench of the top on the patched sources, for CI
metal-bench: $(METAL)/design.json
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench -j $(THREADS) --out build/signoff_$(TOP)_metal_bench

.PHONY: $(TOP)_metal-signoff metal-signoff metal-bench

# ----------------------------------------------------------------------------
# Drop-in check against release 1.4
# ----------------------------------------------------------------------------
# Outline, pins, layers, places, bumps and the mean clk arrival at the top's
# registers at each corner, against release 1.4's layouts and its arrivals
# in metal/reference_arrivals.json (written from its top sign-off report,
# which metal-reference-check compares). The partition is release 1.4's.
METAL_REFERENCE = metal/reference_arrivals.json
METAL_DROPIN    = DROPIN_REF_LEF=$(SP_BUILD)/$(PARTITION).lef \
  DROPIN_REF_PARTITION_DEF=$(SP_BUILD)/final.def \
  DROPIN_REF_TOP_DEF=$(ST_BUILD)/final.def \
  DROPIN_REF_BUMPS=$(ST_BUILD)/bumps.toml \
  DROPIN_REF_REPORT=$(METAL_REFERENCE) \
  DROPIN_NEW_LEF=$(SP_BUILD)/$(PARTITION).lef \
  DROPIN_NEW_PARTITION_DEF=$(SP_BUILD)/final.def \
  DROPIN_NEW_TOP_DEF=$(MT_BUILD)/final.def \
  DROPIN_NEW_BUMPS=$(MT_BUILD)/bumps.toml \
  DROPIN_NEW_REPORT=build/signoff/$(TOP)_metal/report.json \
  DROPIN_REPORT=$(METAL)/dropin.txt \
  DROPIN_BAD=$(METAL)/dropin_bad \
  DROPIN_PENDING_KEY=

metal-reference-check:
	@[ -f build/signoff/$(TOP)_spare/report.json ] \
	  || { echo "metal: no sign-off report of release 1.4's top to compare $(METAL_REFERENCE) with"; exit 1; }
	@python3 lp/reference_arrivals.py --release 1.4 --check build/signoff/$(TOP)_spare/report.json

metal-dropin:
	@$(MAKE) --no-print-directory $(METAL_DROPIN) grade-dropin

# A moved pin and a pin on another layer in copies of the release's files,
# and clk's SS arrival moved by 6 ps
metal-dropin-bad:
	@$(MAKE) --no-print-directory $(METAL_DROPIN) grade-dropin-bad
	@$(MAKE) --no-print-directory $(METAL_DROPIN) dropin-arrival-bad

.PHONY: metal-reference-check metal-dropin metal-dropin-bad

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
# Main figures of the top's whole sign-off against release 1.4's
metal-report:
	@python3 spare/compare.py --label $(TOP) --before build/signoff/$(TOP)_spare --after build/signoff/$(TOP)_metal

# The revision check on the synthesized top, which holds the same tie pairs
# as the final one, for CI
metal-revision-synth: $(MT_BUILD)/synth.v
	@$(MAKE) --no-print-directory metal-revision metal-revision-bad METAL_REVISION_NETLIST=$(MT_BUILD)/synth.v

.PHONY: metal-report metal-revision-synth

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The top with the spare cells that release 1.5 uses in magenta, and the
# center region enlarged
METAL_PICTURE       = $(METAL)/picture
METAL_PICTURE_CELLS = ^(spare31_(dff0|inv0|nand0|aoi22)|spare01_(nor0|nor1|nand0|inv0|inv1|oai21))$$
metal_picture = python3 flow/common/layout_picture.py --top-def $(MT_BUILD)/final.def --partition-def $(SP_BUILD)/final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(filter %_R_1x_220121a.lef,$(SPARE_LEFS))) --highlight '$(METAL_PICTURE_CELLS)' --highlight-label 'slip flag from spare cells'

$(METAL_PICTURE)/$(TOP)_metal_layout.png $(METAL_PICTURE)/$(TOP)_metal_center.png: $(MT_BUILD)/final.def flow/common/layout_picture.py
	@mkdir -p $(@D)
	$(metal_picture) --png $(METAL_PICTURE)/$(TOP)_metal_layout.png
	$(metal_picture) --crop-region center --width 450 --png $(METAL_PICTURE)/$(TOP)_metal_center.png

metal-picture: $(METAL_PICTURE)/$(TOP)_metal_layout.png

.PHONY: metal-picture

# ----------------------------------------------------------------------------
# Arrival at the flag's leaf
# ----------------------------------------------------------------------------
# The clk arrival at every sink of the leaf that gains the flag, in release
# 1.4's and release 1.5's top with each one's sign-off parasitics, at SS and
# FF
METAL_LEAF = clknet_leaf_107_clk

$(METAL)/leaf/%.txt: $(METAL_FLOW)/leaf_arrival.tcl
	@mkdir -p $(@D)
	@release=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case $$release in spare) db=$(ST_BUILD)/final.odb;; metal) db=$(MT_BUILD)/final.odb;; esac; \
	LEVEL=$(TOP) GRADE=lp CORNER=$$corner PARTITION_LIB=$(SPARE_VIEWS)/$(PARTITION)_$$corner.lib \
	  ARRIVAL_DB=$$db ARRIVAL_SPEF=build/signoff/$(TOP)_$$release/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	  ARRIVAL_NET=$(METAL_LEAF) ARRIVAL_OUT=$@ $(PNR_RUN) $(METAL_FLOW)/leaf_arrival.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

metal-leaf-arrival: $(foreach release,spare metal,$(foreach corner,ss ff,$(METAL)/leaf/$(release)_$(corner).txt))
	@for corner in ss ff; do \
	  join <(sort $(METAL)/leaf/spare_$$corner.txt) <(sort $(METAL)/leaf/metal_$$corner.txt) \
	    | awk -v corner=$$corner '{ d = $$3 - $$2; if (n == 0 || d > worst) worst = d; if (n == 0 || d < least) least = d; n++ } \
	      END { printf "leaf arrival %s: %d sinks kept, change %+.2f to %+.2f ps\n", toupper(corner), n, least, worst }'; \
	done

.PHONY: metal-leaf-arrival
