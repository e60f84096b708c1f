# ============================================================================
# cpr_subcarrier_1100.func.sdc : partition constraints of the 1.1 GHz grade, functional mode
# ============================================================================

set sdc_mode    func
set core_period 909
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
