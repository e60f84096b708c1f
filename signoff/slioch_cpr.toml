# ============================================================================
# slioch_cpr.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/slioch_cpr.limits.toml"
design  = "design.json"

[files]
synth = "build/slioch_cpr/synth.v"
def   = "build/slioch_cpr/final.def"
gds   = "build/slioch_cpr/final.gds"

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

# The partition is hardened once and placed eight times.
[[macro]]
name = "cpr_subcarrier"
lef  = "build/cpr_subcarrier/cpr_subcarrier.lef"
gds  = "build/cpr_subcarrier/final.gds"
lib  = { slow = "build/cpr_subcarrier/cpr_subcarrier_ss.lib", typical = "build/cpr_subcarrier/cpr_subcarrier_tt.lib", fast = "build/cpr_subcarrier/cpr_subcarrier_ff.lib" }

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
