# ============================================================================
# slioch_cpr.mbist.sdc : top constraints, memory BIST mode
# ============================================================================

set sdc_mode    mbist
set core_period 1000
source [file join [file dirname [info script]] slioch_cpr.sdc]
