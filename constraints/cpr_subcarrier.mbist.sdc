# ============================================================================
# cpr_subcarrier.mbist.sdc : partition constraints, memory BIST mode
# ============================================================================

set sdc_mode    mbist
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
