# ============================================================================
# cpr_subcarrier.mbist.sdc : partition constraints, memory BIST mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
