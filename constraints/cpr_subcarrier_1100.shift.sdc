# ============================================================================
# cpr_subcarrier_1100.shift.sdc : partition constraints of the 1.1 GHz grade, scan shift mode
# ============================================================================

set sdc_mode    shift
set core_period 909
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
