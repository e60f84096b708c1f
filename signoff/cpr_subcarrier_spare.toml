# ============================================================================
# cpr_subcarrier_spare.toml : sign-off configuration of the subcarrier partition, release 1.4
# ============================================================================
# Written by spare/spare_config.py from release 1.3's configuration and
# spare/frozen.toml; edit those or the generator and run make spare-config.
# ============================================================================
# Written by lp/lp_config.py from release 1.1's configuration; edit that
# or the generator and run make lp-config.
# ============================================================================

include = "signoff/cpr_subcarrier_spare.limits.toml"
design  = "build/spare/cpr_subcarrier.json"

# Folder of the partition's build; -D build=FOLDER judges an experiment's
# layout built there.
[vars]
build = "build/cpr_subcarrier_spare"

[files]
synth = "build/cpr_subcarrier_lp/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cpr_subcarrier_lp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpr_subcarrier_lp.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cpr_subcarrier_lp.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's own budgets, derived from the strip in the specification's
# timing budgets, count from the mean clock arrival at its registers.
[[timing.port]]
name     = ["rx_*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = ["tx_*"]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["dist*", "bist_fail*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name     = ["phase*", "cfg_*", "bist_active", "bist_write", "bist_read", "bist_addr*", "bist_data", "bist_compare", "bist_expect", "rst_n"]
input_ns = [0.0, 0.65]

# Scan ports: half the shift period while shifting, the inner edge's budget
# otherwise
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The platform's model has other port names, so the project's own model with
# the LEF's pins stands in for it.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after the first global placement"

# ----------------------------------------------------------------------------
# Inputs without a load
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["phase_valid"]
reason = "the derotator applies every phase it receives, valid or not, so the partition reads only the phase word"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or test multiplexer; the pin is kept so that every level has the same test ports"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every data input is registered at the port on clk. The test controls are
# held by case analysis in each mode.
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "scan controls held at one value in each mode by the tester"

# ----------------------------------------------------------------------------
# Power of the logic
# ----------------------------------------------------------------------------
# Recorded beside the locked bound on the whole partition, since the SRAMs'
# share is set by their view.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"

# ----------------------------------------------------------------------------
# Release 1.3 as the start
# ----------------------------------------------------------------------------
# The change order adds its cells around the held release 1.3 layout.
[frozen]
start  = "build/cpr_subcarrier_lp/final.def"
keep   = ["pins", "pin_order", "outline", "ports", "placement", "clock_tree"]
except = ["spare*_dff0", "spare*_dff1"]
reason = "the spare flops are added with their clock pins tied low, so they join no clock net and are not sinks of the tree"

# ----------------------------------------------------------------------------
# Goals of the change order
# ----------------------------------------------------------------------------
# From the estimate written before the first change order. No start cell
# may move or change size.
[[goal]]
figure = "cells_added"
max    = 340

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 100
