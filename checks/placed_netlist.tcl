# ============================================================================
# placed_netlist.tcl : gate netlist of a placed top checkpoint
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl

open_top_stage $::env(NETLIST_ODB)
save_netlist $::env(NETLIST_OUT)
