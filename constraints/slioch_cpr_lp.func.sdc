# ============================================================================
# slioch_cpr_lp.func.sdc : top constraints, functional mode, release 1.3
# ============================================================================

set sdc_mode    func
set core_period 1000
source [file join [file dirname [info script]] slioch_cpr.sdc]
