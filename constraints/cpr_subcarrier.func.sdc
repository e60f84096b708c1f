# ============================================================================
# cpr_subcarrier.func.sdc : partition constraints, functional mode
# ============================================================================

set sdc_mode    func
set core_period 1000
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
