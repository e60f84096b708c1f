# ============================================================================
# slioch_cpr_1100.shift.sdc : top constraints of the 1.1 GHz grade, scan shift mode
# ============================================================================

set sdc_mode    shift
set core_period 909
source [file join [file dirname [info script]] slioch_cpr.sdc]
