# ============================================================================
# slioch_cpr_fix.toml : sign-off configuration of the top level, release 1.6
# ============================================================================
# Written by fix/fix_config.py from release 1.5's configuration and
# fix/frozen.toml; edit those or the generator and run make fix-config.

include = "signoff/slioch_cpr_metal.limits.toml"
design  = "build/fix/design.json"

# Folder of the partition's whole run; make signoff writes the default, and
# -D partition_run=FOLDER names another.
[vars]
partition_run = "build/signoff/cpr_subcarrier_spare"

[files]
synth = "build/slioch_cpr_fix/synth.v"
def   = "build/slioch_cpr_fix/final.def"
gds   = "build/slioch_cpr_fix/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/slioch_cpr_lp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slioch_cpr_lp.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/slioch_cpr_lp.mbist.sdc"]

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

# The partition is hardened once and placed eight times. Its timing views
# come from its own sign-off extraction, as the hand-off ships them. The levels check
# needs the verdict of its own whole run.
[[macro]]
name   = "cpr_subcarrier"
lef    = "build/cpr_subcarrier_spare/cpr_subcarrier.lef"
gds    = "build/cpr_subcarrier_spare/final.gds"
lib    = { slow = "build/spare/partition_views/cpr_subcarrier_ss.lib", typical = "build/spare/partition_views/cpr_subcarrier_tt.lib", fast = "build/spare/partition_views/cpr_subcarrier_ff.lib" }
report = "$partition_run/report.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points of the 50 um array, as flow/slioch_cpr/pdn.tcl computes
# them into build/slioch_cpr_fix/bumps.toml (11 x 3 bumps, 16 um pads, four points
# on each M9 strap under a pad). Copy them here again whenever the grid or
# the outline changes.
[power]
# Each partition draws what its own whole run measured on the same workload
# (power_mw in func at the typical corner), since its timing view states no
# power and the top would count it at zero.
macro_mw.cpr_subcarrier = 20.834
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

# The slip flag is off the chains with scan enable tied low, so its data
# input stays live while the register port's registers shift on rp_clk.
[[crossing]]
scheme = "other"
from   = ["u_regport.write_q", "u_regport.address_q", "u_regport.write_data_q"]
to     = ["spare31_dff0"]
modes  = ["shift"]
reason = "the slip flag is off the chains and nothing that shift loads depends on it, and rst_n clears it before functional use"

# ----------------------------------------------------------------------------
# Release 1.5 as the start
# ----------------------------------------------------------------------------
# New cells stand around the held layout of release 1.5. The old cones'
# cells are removed, and no other cell moves.
[frozen]
start  = "build/slioch_cpr_metal/final.def"
keep   = ["pins", "pin_order", "outline", "ports", "placement", "clock_tree"]
except = ["_13265_", "_13266_", "_13267_", "_13268_", "_13269_", "_13270_", "_13271_", "_13275_", "_13276_", "_13277_", "_13278_", "_13279_", "_13280_", "_13281_", "_13282_", "_13284_", "_13288_", "_13289_", "_13290_", "_13291_", "_13292_", "_13293_", "_13294_", "_13295_", "_13296_", "_13297_", "_13298_", "_13300_", "_13301_", "_13302_", "_13303_", "_13305_", "_13306_", "_13307_", "_13308_", "_13309_", "_13310_", "_13311_", "_13312_", "_13313_", "_13314_", "_13315_", "_13316_", "_13317_", "_13318_", "_13319_", "_13320_", "_13321_", "_13322_", "_13323_", "_13324_", "_13325_", "_13326_", "_13327_", "_13328_", "_13329_", "_13376_", "_16897_", "_16898_", "_16899_", "_16900_", "_16901_", "_16902_", "_16903_", "_16904_", "_16905_", "_16906_", "_16907_", "_16908_", "_16909_", "_16910_", "_16911_", "_16912_", "_16913_", "_16925_", "_16926_", "_16927_", "_16954_", "_16955_", "rebuffer1446", "rebuffer7488", "remap10638", "remap10639"]
reason = "the next-state logic of the BIST controller's sequence registers and of the eight bist_active broadcast registers is copied from the new netlist, so the 83 cells of the old cones are removed"

# ----------------------------------------------------------------------------
# Goals of the change order
# ----------------------------------------------------------------------------
# From the patch estimate: 89 cells added and 83 removed, none moved or resized, and 225 nets to route.
[[goal]]
figure = "cells_added"
max    = 89

[[goal]]
figure = "cells_removed"
max    = 83

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 225
