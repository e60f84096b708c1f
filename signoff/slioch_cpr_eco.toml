# ============================================================================
# slioch_cpr_eco.toml : sign-off of the top after the monitor ECO
# ============================================================================
# Written by eco/eco_config.py from signoff/slioch_cpr.toml and
# eco/frozen.toml; edit those and run make eco-config.
# ============================================================================

include = "signoff/slioch_cpr.limits.toml"
design  = "build/eco/design.json"

# Folder of the partition's whole run; make signoff writes the default, and
# -D partition_run=FOLDER names another.
[vars]
partition_run = "build/signoff/cpr_subcarrier"

[files]
synth = "build/eco/slioch_cpr/synth.v"
def   = "build/eco/slioch_cpr/final.def"
gds   = "build/eco/slioch_cpr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slioch_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slioch_cpr.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/slioch_cpr.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets hold in every mode; the locked entries cover
# the functional and BIST modes.
[[timing.port]]
name     = ["rx_*"]
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["tx_*"]
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["rp_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test access port: a quarter of the tck period outside
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports: half the shift period while shifting, a short budget on clk
# otherwise
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAMs sit inside the partitions and need their entry at this level too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The partition is hardened once and placed eight times. The levels check
# needs the verdict of its own whole run.
[[macro]]
name   = "cpr_subcarrier"
lef    = "build/cpr_subcarrier/cpr_subcarrier.lef"
gds    = "build/cpr_subcarrier/final.gds"
lib    = { slow = "build/cpr_subcarrier/cpr_subcarrier_ss.lib", typical = "build/cpr_subcarrier/cpr_subcarrier_tt.lib", fast = "build/cpr_subcarrier/cpr_subcarrier_ff.lib" }
report = "$partition_run/report.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points of the 50 um array, as flow/slioch_cpr/pdn.tcl computes
# them into build/slioch_cpr/bumps.toml (11 x 3 bumps, 16 um pads, four points
# on each M9 strap under a pad). Copy them here again whenever the grid or
# the outline changes.
[power]
# Each partition draws what its own whole run measured on the same workload
# (power_mw in func at the typical corner), since its timing view states no
# power and the top would count it at zero.
macro_mw.cpr_subcarrier = 21.9
sources.VDD = [
  ["M9", 28.458, 1.779],
  ["M9", 28.458, 4.815],
  ["M9", 28.458, 7.851],
  ["M9", 28.458, 10.887],
  ["M9", 23.058, 1.779],
  ["M9", 23.058, 4.815],
  ["M9", 23.058, 7.851],
  ["M9", 23.058, 10.887],
  ["M9", 17.658, 1.779],
  ["M9", 17.658, 4.815],
  ["M9", 17.658, 7.851],
  ["M9", 17.658, 10.887],
  ["M9", 125.658, 1.779],
  ["M9", 125.658, 4.815],
  ["M9", 125.658, 7.851],
  ["M9", 125.658, 10.887],
  ["M9", 120.258, 1.779],
  ["M9", 120.258, 4.815],
  ["M9", 120.258, 7.851],
  ["M9", 120.258, 10.887],
  ["M9", 114.858, 1.779],
  ["M9", 114.858, 4.815],
  ["M9", 114.858, 7.851],
  ["M9", 114.858, 10.887],
  ["M9", 228.258, 1.779],
  ["M9", 228.258, 4.815],
  ["M9", 228.258, 7.851],
  ["M9", 228.258, 10.887],
  ["M9", 222.858, 1.779],
  ["M9", 222.858, 4.815],
  ["M9", 222.858, 7.851],
  ["M9", 222.858, 10.887],
  ["M9", 217.458, 1.779],
  ["M9", 217.458, 4.815],
  ["M9", 217.458, 7.851],
  ["M9", 217.458, 10.887],
  ["M9", 325.458, 1.779],
  ["M9", 325.458, 4.815],
  ["M9", 325.458, 7.851],
  ["M9", 325.458, 10.887],
  ["M9", 320.058, 1.779],
  ["M9", 320.058, 4.815],
  ["M9", 320.058, 7.851],
  ["M9", 320.058, 10.887],
  ["M9", 314.658, 1.779],
  ["M9", 314.658, 4.815],
  ["M9", 314.658, 7.851],
  ["M9", 314.658, 10.887],
  ["M9", 428.058, 1.779],
  ["M9", 428.058, 4.815],
  ["M9", 428.058, 7.851],
  ["M9", 428.058, 10.887],
  ["M9", 422.658, 1.779],
  ["M9", 422.658, 4.815],
  ["M9", 422.658, 7.851],
  ["M9", 422.658, 10.887],
  ["M9", 417.258, 1.779],
  ["M9", 417.258, 4.815],
  ["M9", 417.258, 7.851],
  ["M9", 417.258, 10.887],
  ["M9", 525.258, 1.779],
  ["M9", 525.258, 4.815],
  ["M9", 525.258, 7.851],
  ["M9", 525.258, 10.887],
  ["M9", 519.858, 1.779],
  ["M9", 519.858, 4.815],
  ["M9", 519.858, 7.851],
  ["M9", 519.858, 10.887],
  ["M9", 514.458, 1.779],
  ["M9", 514.458, 4.815],
  ["M9", 514.458, 7.851],
  ["M9", 514.458, 10.887],
  ["M9", 77.058, 48.405],
  ["M9", 77.058, 52.405],
  ["M9", 77.058, 56.405],
  ["M9", 77.058, 60.405],
  ["M9", 71.658, 48.405],
  ["M9", 71.658, 52.405],
  ["M9", 71.658, 56.405],
  ["M9", 71.658, 60.405],
  ["M9", 66.258, 48.405],
  ["M9", 66.258, 52.405],
  ["M9", 66.258, 56.405],
  ["M9", 66.258, 60.405],
  ["M9", 179.658, 48.405],
  ["M9", 179.658, 52.405],
  ["M9", 179.658, 56.405],
  ["M9", 179.658, 60.405],
  ["M9", 174.258, 48.405],
  ["M9", 174.258, 52.405],
  ["M9", 174.258, 56.405],
  ["M9", 174.258, 60.405],
  ["M9", 168.858, 48.405],
  ["M9", 168.858, 52.405],
  ["M9", 168.858, 56.405],
  ["M9", 168.858, 60.405],
  ["M9", 276.858, 48.405],
  ["M9", 276.858, 52.405],
  ["M9", 276.858, 56.405],
  ["M9", 276.858, 60.405],
  ["M9", 271.458, 48.405],
  ["M9", 271.458, 52.405],
  ["M9", 271.458, 56.405],
  ["M9", 271.458, 60.405],
  ["M9", 266.058, 48.405],
  ["M9", 266.058, 52.405],
  ["M9", 266.058, 56.405],
  ["M9", 266.058, 60.405],
  ["M9", 379.458, 48.405],
  ["M9", 379.458, 52.405],
  ["M9", 379.458, 56.405],
  ["M9", 379.458, 60.405],
  ["M9", 374.058, 48.405],
  ["M9", 374.058, 52.405],
  ["M9", 374.058, 56.405],
  ["M9", 374.058, 60.405],
  ["M9", 368.658, 48.405],
  ["M9", 368.658, 52.405],
  ["M9", 368.658, 56.405],
  ["M9", 368.658, 60.405],
  ["M9", 476.658, 48.405],
  ["M9", 476.658, 52.405],
  ["M9", 476.658, 56.405],
  ["M9", 476.658, 60.405],
  ["M9", 471.258, 48.405],
  ["M9", 471.258, 52.405],
  ["M9", 471.258, 56.405],
  ["M9", 471.258, 60.405],
  ["M9", 465.858, 48.405],
  ["M9", 465.858, 52.405],
  ["M9", 465.858, 56.405],
  ["M9", 465.858, 60.405],
  ["M9", 28.458, 97.923],
  ["M9", 28.458, 100.959],
  ["M9", 28.458, 103.995],
  ["M9", 28.458, 107.031],
  ["M9", 23.058, 97.923],
  ["M9", 23.058, 100.959],
  ["M9", 23.058, 103.995],
  ["M9", 23.058, 107.031],
  ["M9", 17.658, 97.923],
  ["M9", 17.658, 100.959],
  ["M9", 17.658, 103.995],
  ["M9", 17.658, 107.031],
  ["M9", 125.658, 97.923],
  ["M9", 125.658, 100.959],
  ["M9", 125.658, 103.995],
  ["M9", 125.658, 107.031],
  ["M9", 120.258, 97.923],
  ["M9", 120.258, 100.959],
  ["M9", 120.258, 103.995],
  ["M9", 120.258, 107.031],
  ["M9", 114.858, 97.923],
  ["M9", 114.858, 100.959],
  ["M9", 114.858, 103.995],
  ["M9", 114.858, 107.031],
  ["M9", 228.258, 97.923],
  ["M9", 228.258, 100.959],
  ["M9", 228.258, 103.995],
  ["M9", 228.258, 107.031],
  ["M9", 222.858, 97.923],
  ["M9", 222.858, 100.959],
  ["M9", 222.858, 103.995],
  ["M9", 222.858, 107.031],
  ["M9", 217.458, 97.923],
  ["M9", 217.458, 100.959],
  ["M9", 217.458, 103.995],
  ["M9", 217.458, 107.031],
  ["M9", 325.458, 97.923],
  ["M9", 325.458, 100.959],
  ["M9", 325.458, 103.995],
  ["M9", 325.458, 107.031],
  ["M9", 320.058, 97.923],
  ["M9", 320.058, 100.959],
  ["M9", 320.058, 103.995],
  ["M9", 320.058, 107.031],
  ["M9", 314.658, 97.923],
  ["M9", 314.658, 100.959],
  ["M9", 314.658, 103.995],
  ["M9", 314.658, 107.031],
  ["M9", 428.058, 97.923],
  ["M9", 428.058, 100.959],
  ["M9", 428.058, 103.995],
  ["M9", 428.058, 107.031],
  ["M9", 422.658, 97.923],
  ["M9", 422.658, 100.959],
  ["M9", 422.658, 103.995],
  ["M9", 422.658, 107.031],
  ["M9", 417.258, 97.923],
  ["M9", 417.258, 100.959],
  ["M9", 417.258, 103.995],
  ["M9", 417.258, 107.031],
  ["M9", 525.258, 97.923],
  ["M9", 525.258, 100.959],
  ["M9", 525.258, 103.995],
  ["M9", 525.258, 107.031],
  ["M9", 519.858, 97.923],
  ["M9", 519.858, 100.959],
  ["M9", 519.858, 103.995],
  ["M9", 519.858, 107.031],
  ["M9", 514.458, 97.923],
  ["M9", 514.458, 100.959],
  ["M9", 514.458, 103.995],
  ["M9", 514.458, 107.031]
]
sources.VSS = [
  ["M9", 79.758, 1.779],
  ["M9", 79.758, 4.815],
  ["M9", 79.758, 7.851],
  ["M9", 79.758, 10.887],
  ["M9", 74.358, 1.779],
  ["M9", 74.358, 4.815],
  ["M9", 74.358, 7.851],
  ["M9", 74.358, 10.887],
  ["M9", 68.958, 1.779],
  ["M9", 68.958, 4.815],
  ["M9", 68.958, 7.851],
  ["M9", 68.958, 10.887],
  ["M9", 176.958, 1.779],
  ["M9", 176.958, 4.815],
  ["M9", 176.958, 7.851],
  ["M9", 176.958, 10.887],
  ["M9", 171.558, 1.779],
  ["M9", 171.558, 4.815],
  ["M9", 171.558, 7.851],
  ["M9", 171.558, 10.887],
  ["M9", 166.158, 1.779],
  ["M9", 166.158, 4.815],
  ["M9", 166.158, 7.851],
  ["M9", 166.158, 10.887],
  ["M9", 279.558, 1.779],
  ["M9", 279.558, 4.815],
  ["M9", 279.558, 7.851],
  ["M9", 279.558, 10.887],
  ["M9", 274.158, 1.779],
  ["M9", 274.158, 4.815],
  ["M9", 274.158, 7.851],
  ["M9", 274.158, 10.887],
  ["M9", 268.758, 1.779],
  ["M9", 268.758, 4.815],
  ["M9", 268.758, 7.851],
  ["M9", 268.758, 10.887],
  ["M9", 376.758, 1.779],
  ["M9", 376.758, 4.815],
  ["M9", 376.758, 7.851],
  ["M9", 376.758, 10.887],
  ["M9", 371.358, 1.779],
  ["M9", 371.358, 4.815],
  ["M9", 371.358, 7.851],
  ["M9", 371.358, 10.887],
  ["M9", 365.958, 1.779],
  ["M9", 365.958, 4.815],
  ["M9", 365.958, 7.851],
  ["M9", 365.958, 10.887],
  ["M9", 479.358, 1.779],
  ["M9", 479.358, 4.815],
  ["M9", 479.358, 7.851],
  ["M9", 479.358, 10.887],
  ["M9", 473.958, 1.779],
  ["M9", 473.958, 4.815],
  ["M9", 473.958, 7.851],
  ["M9", 473.958, 10.887],
  ["M9", 468.558, 1.779],
  ["M9", 468.558, 4.815],
  ["M9", 468.558, 7.851],
  ["M9", 468.558, 10.887],
  ["M9", 25.758, 48.405],
  ["M9", 25.758, 52.405],
  ["M9", 25.758, 56.405],
  ["M9", 25.758, 60.405],
  ["M9", 20.358, 48.405],
  ["M9", 20.358, 52.405],
  ["M9", 20.358, 56.405],
  ["M9", 20.358, 60.405],
  ["M9", 14.958, 48.405],
  ["M9", 14.958, 52.405],
  ["M9", 14.958, 56.405],
  ["M9", 14.958, 60.405],
  ["M9", 128.358, 48.405],
  ["M9", 128.358, 52.405],
  ["M9", 128.358, 56.405],
  ["M9", 128.358, 60.405],
  ["M9", 122.958, 48.405],
  ["M9", 122.958, 52.405],
  ["M9", 122.958, 56.405],
  ["M9", 122.958, 60.405],
  ["M9", 117.558, 48.405],
  ["M9", 117.558, 52.405],
  ["M9", 117.558, 56.405],
  ["M9", 117.558, 60.405],
  ["M9", 225.558, 48.405],
  ["M9", 225.558, 52.405],
  ["M9", 225.558, 56.405],
  ["M9", 225.558, 60.405],
  ["M9", 220.158, 48.405],
  ["M9", 220.158, 52.405],
  ["M9", 220.158, 56.405],
  ["M9", 220.158, 60.405],
  ["M9", 214.758, 48.405],
  ["M9", 214.758, 52.405],
  ["M9", 214.758, 56.405],
  ["M9", 214.758, 60.405],
  ["M9", 328.158, 48.405],
  ["M9", 328.158, 52.405],
  ["M9", 328.158, 56.405],
  ["M9", 328.158, 60.405],
  ["M9", 322.758, 48.405],
  ["M9", 322.758, 52.405],
  ["M9", 322.758, 56.405],
  ["M9", 322.758, 60.405],
  ["M9", 317.358, 48.405],
  ["M9", 317.358, 52.405],
  ["M9", 317.358, 56.405],
  ["M9", 317.358, 60.405],
  ["M9", 425.358, 48.405],
  ["M9", 425.358, 52.405],
  ["M9", 425.358, 56.405],
  ["M9", 425.358, 60.405],
  ["M9", 419.958, 48.405],
  ["M9", 419.958, 52.405],
  ["M9", 419.958, 56.405],
  ["M9", 419.958, 60.405],
  ["M9", 414.558, 48.405],
  ["M9", 414.558, 52.405],
  ["M9", 414.558, 56.405],
  ["M9", 414.558, 60.405],
  ["M9", 527.958, 48.405],
  ["M9", 527.958, 52.405],
  ["M9", 527.958, 56.405],
  ["M9", 527.958, 60.405],
  ["M9", 522.558, 48.405],
  ["M9", 522.558, 52.405],
  ["M9", 522.558, 56.405],
  ["M9", 522.558, 60.405],
  ["M9", 517.158, 48.405],
  ["M9", 517.158, 52.405],
  ["M9", 517.158, 56.405],
  ["M9", 517.158, 60.405],
  ["M9", 79.758, 97.923],
  ["M9", 79.758, 100.959],
  ["M9", 79.758, 103.995],
  ["M9", 79.758, 107.031],
  ["M9", 74.358, 97.923],
  ["M9", 74.358, 100.959],
  ["M9", 74.358, 103.995],
  ["M9", 74.358, 107.031],
  ["M9", 68.958, 97.923],
  ["M9", 68.958, 100.959],
  ["M9", 68.958, 103.995],
  ["M9", 68.958, 107.031],
  ["M9", 176.958, 97.923],
  ["M9", 176.958, 100.959],
  ["M9", 176.958, 103.995],
  ["M9", 176.958, 107.031],
  ["M9", 171.558, 97.923],
  ["M9", 171.558, 100.959],
  ["M9", 171.558, 103.995],
  ["M9", 171.558, 107.031],
  ["M9", 166.158, 97.923],
  ["M9", 166.158, 100.959],
  ["M9", 166.158, 103.995],
  ["M9", 166.158, 107.031],
  ["M9", 279.558, 97.923],
  ["M9", 279.558, 100.959],
  ["M9", 279.558, 103.995],
  ["M9", 279.558, 107.031],
  ["M9", 274.158, 97.923],
  ["M9", 274.158, 100.959],
  ["M9", 274.158, 103.995],
  ["M9", 274.158, 107.031],
  ["M9", 268.758, 97.923],
  ["M9", 268.758, 100.959],
  ["M9", 268.758, 103.995],
  ["M9", 268.758, 107.031],
  ["M9", 376.758, 97.923],
  ["M9", 376.758, 100.959],
  ["M9", 376.758, 103.995],
  ["M9", 376.758, 107.031],
  ["M9", 371.358, 97.923],
  ["M9", 371.358, 100.959],
  ["M9", 371.358, 103.995],
  ["M9", 371.358, 107.031],
  ["M9", 365.958, 97.923],
  ["M9", 365.958, 100.959],
  ["M9", 365.958, 103.995],
  ["M9", 365.958, 107.031],
  ["M9", 479.358, 97.923],
  ["M9", 479.358, 100.959],
  ["M9", 479.358, 103.995],
  ["M9", 479.358, 107.031],
  ["M9", 473.958, 97.923],
  ["M9", 473.958, 100.959],
  ["M9", 473.958, 103.995],
  ["M9", 473.958, 107.031],
  ["M9", 468.558, 97.923],
  ["M9", 468.558, 100.959],
  ["M9", 468.558, 103.995],
  ["M9", 468.558, 107.031]
]

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into the clk, rp_clk and tck chains after the first global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test controls and the reset bypass of scan
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "scan controls held at one value in each mode by the tester"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rp_rst_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pins straight through the synchronizers, so the tester drives every reset while shifting"

# Asynchronous reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 test reset: clears the TAP state, instruction, start request and tdo register asynchronously, with tck stopped or tms held high at its release"

# Register port, rp_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request_q"]
reason = "register port request level, two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.write_q", "u_regport.address_q", "u_regport.write_data_q"]
reason = "held while the request is high and read only after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.ack_q"]
reason = "core acknowledge level, two-flop synchronizer on rp_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.hold_q"]
reason = "read data hold register, loaded before the acknowledge rises and sampled when the synchronized acknowledge rises"

# BIST start and status, tck to clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_request_q"]
reason = "BIST start request level of the four-phase handshake, two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.start_ack_q", "u_mbist.busy_q", "u_mbist.done_q", "u_mbist.fail_q"]
reason = "BIST acknowledge and status, two-flop synchronizers on tck; the status is read only by Capture-DR"

# ----------------------------------------------------------------------------
# Release 1.0 as the start
# ----------------------------------------------------------------------------
# The change order places its new cells around the held release 1.0 layout:
# pins, outline, every start cell's place and the clock tree stay. The
# exceptions are the cells of the old read multiplexer that the new one
# replaces, and the monitor's registers, which join existing clock leaves.
[frozen]
start  = "build/slioch_cpr/final.def"
keep   = ["pins", "outline", "placement", "clock_tree"]
except = [
  "u_regfile.u_monitor.*",
  "load_slew13898", "load_slew14245", "rebuffer610", "rebuffer5350", "rebuffer5351", "rebuffer5528",
  "_12175_", "_12176_", "_12177_", "_12178_", "_12181_", "_12184_",
  "_12185_", "_12187_", "_12188_", "_12217_", "_12218_", "_12220_",
  "_12221_", "_12222_", "_12223_", "_12224_", "_12225_", "_12226_",
  "_12227_", "_12228_", "_12229_", "_12230_", "_12231_", "_12232_",
  "_12233_", "_12234_", "_12235_", "_12236_", "_12237_", "_12238_",
  "_12240_", "_12241_", "_12243_", "_12244_", "_12245_", "_12246_",
  "_12247_", "_12248_", "_12249_", "_12250_", "_12251_", "_12257_",
  "_12258_", "_12259_", "_12260_", "_12261_", "_12262_", "_12263_",
  "_12293_", "_12294_", "_12295_", "_12296_", "_12297_", "_12299_",
  "_12302_", "_12303_", "_12304_", "_12306_", "_12307_", "_12309_",
  "_12312_", "_12313_", "_12315_", "_12317_", "_12318_", "_12320_",
  "_12322_", "_12324_", "_12327_", "_12328_", "_12331_", "_12332_",
  "_12335_", "_12336_", "_12339_", "_12340_", "_12343_", "_12344_",
  "_12347_", "_12348_", "_12351_", "_12352_", "_12355_", "_12356_",
  "_12359_", "_12360_", "_12363_", "_12364_", "_12367_", "_12368_",
  "_12371_", "_12372_", "_12375_", "_12376_", "_12379_", "_12380_",
  "_12383_", "_12384_", "_12385_", "_12386_"
]
reason = "the read multiplexer of u_regfile.hold_q is rebuilt from the new netlist, so its old gates and buffers are removed, and the 59 monitor registers are new sinks of the clk tree"

# ----------------------------------------------------------------------------
# Goals of the change order
# ----------------------------------------------------------------------------
# From the patch estimate of flow/eco/eco_patch.py (build/eco/slioch_cpr/
# patch_summary.txt): 435 cells added, 106 removed and 926 nets to route,
# with a fifth more for repair buffers. No start cell may move, and none is
# resized by the plan.
[[goal]]
figure = "cells_added"
max    = 520

[[goal]]
figure = "cells_removed"
max    = 128

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1110
