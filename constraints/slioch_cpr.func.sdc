# ============================================================================
# slioch_cpr.func.sdc : top constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] slioch_cpr.sdc]
