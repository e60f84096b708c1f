# ============================================================================
# slioch_cpr.func.sdc : top constraints, functional mode
# ============================================================================

set sdc_mode    func
set core_period 1000
source [file join [file dirname [info script]] slioch_cpr.sdc]
