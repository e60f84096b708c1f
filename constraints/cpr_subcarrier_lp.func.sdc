# ============================================================================
# cpr_subcarrier_lp.func.sdc : partition constraints, functional mode, release 1.3
# ============================================================================

set sdc_mode    func
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
