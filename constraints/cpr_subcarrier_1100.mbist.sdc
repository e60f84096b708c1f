# ============================================================================
# cpr_subcarrier_1100.mbist.sdc : partition constraints of the 1.1 GHz grade, memory BIST mode
# ============================================================================

set sdc_mode    mbist
set core_period 909
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
