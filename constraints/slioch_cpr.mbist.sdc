# ============================================================================
# slioch_cpr.mbist.sdc : top constraints, memory BIST mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] slioch_cpr.sdc]
