# ============================================================================
# cpr_subcarrier.shift.sdc : partition constraints, scan shift mode
# ============================================================================

set sdc_mode    shift
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
