# ============================================================================
# cpr_subcarrier_lp.mbist.sdc : partition constraints, memory BIST mode, release 1.3
# ============================================================================

set sdc_mode    mbist
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
