# ============================================================================
# cpr_subcarrier.func.sdc : partition constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
