# ============================================================================
# cpr_subcarrier.shift.sdc : partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] cpr_subcarrier.sdc]
