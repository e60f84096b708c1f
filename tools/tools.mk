# ============================================================================
# tools.mk : tool commands used by the make flow
# ============================================================================

THREADS ?= 4

# CPU list for taskset, empty to run unpinned (for example PIN = 0-3)
PIN     ?=
PIN_CMD  = $(if $(PIN),taskset -c $(PIN))

# ----------------------------------------------------------------------------
# Synthesis, layout and pictures
# ----------------------------------------------------------------------------
# Usage: LEVEL=cpr_subcarrier $(SYNTH_RUN) tools/synth.tcl
SYNTH_RUN    = $(PIN_CMD) gatesyn

# Usage: THREADS=4 LEVEL=... $(PNR_RUN) flow/<level>/<stage>.tcl
# Runs in batch, exits non-zero on a Tcl error.
PNR_RUN      = THREADS=$(THREADS) $(PIN_CMD) laypnr -exit -no_splash -no_init -threads $(THREADS)

# Usage: $(GUI_RUN) flow/common/picture.tcl (reads a DEF, writes a PNG)
GUI_RUN      = QT_QPA_PLATFORM=offscreen $(PIN_CMD) openroad -exit -no_splash -no_init -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
# Usage: $(SIM_RUN) -f files.f --top tb --seed N [+plusargs]
SIM_RUN      = $(PIN_CMD) poppy sim
VERILATE_RUN = $(PIN_CMD) poppy verilate

# Usage: $(EQUIV_RUN) job.yaml
EQUIV_RUN    = $(PIN_CMD) eqcheck --config

# ----------------------------------------------------------------------------
# Libraries of synthesis and equivalence
# ----------------------------------------------------------------------------
# Slow corner, LVT first so that synthesis prefers it, then SLVT, and RVT
# in releases 1.3 and 1.4 (GRADE lp or spare); no SRAM-cell libraries. The
# macro comes last, because the first file sets the units. LP_SLOW_LIBS is
# release 1.3's list, which release 1.4's synthesis of the top reads too.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs     = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SLOW_VTS      = LVT SLVT $(if $(filter lp spare,$(GRADE)),RVT)
SLOW_LIBS     = $(call slow_libs,$(SLOW_VTS))
LP_SLOW_LIBS  = $(call slow_libs,LVT SLVT RVT)
