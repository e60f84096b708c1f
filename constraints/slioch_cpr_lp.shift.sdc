# ============================================================================
# slioch_cpr_lp.shift.sdc : top constraints, scan shift mode, release 1.3
# ============================================================================

set sdc_mode    shift
set core_period 1000
source [file join [file dirname [info script]] slioch_cpr.sdc]
