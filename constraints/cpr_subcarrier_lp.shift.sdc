# ============================================================================
# cpr_subcarrier_lp.shift.sdc : partition constraints, scan shift mode, release 1.3
# ============================================================================

set sdc_mode    shift
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
