# ============================================================================
# slioch_cpr.shift.sdc : top constraints, scan shift mode
# ============================================================================

set sdc_mode    shift
set core_period 1000
source [file join [file dirname [info script]] slioch_cpr.sdc]
