# ============================================================================
# checks.mk : tool commands of the project's own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Usage: $(CELL_MODEL_RUN) OUT.v LIB...
# The kit ships Verilog for its RVT cells only, so the LVT and SLVT models
# are written by Yosys from the slow-corner Liberty functions.
CELL_MODEL_RUN = run_cell_models() { out=$$1; shift; \
  $(PIN_CMD) yosys -q -p "$$(for lib in "$$@"; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) \
  write_verilog -noattr $$out"; }; run_cell_models

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Usage: $(CHECK_SIM) -f FILES.f --top TB [+incdir+DIR] [+define+NAME] [+plusargs]
# Poppy in four states on one thread, without timing, so a netlist runs from
# X with zero-delay cells. Files ending in .v are read with Verilog-2005
# keywords, because the partition has a port named dist, and the benches
# (.sv) as SystemVerilog.
CHECK_SIM = $(SIM_RUN) --threads 1 --seed 1 --timescale 1ns/1ps -nospecify \
  --default-language 1364-2005 +1800-2017ext+.sv
