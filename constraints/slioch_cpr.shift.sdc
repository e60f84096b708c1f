# ============================================================================
# slioch_cpr.shift.sdc : top constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] slioch_cpr.sdc]
