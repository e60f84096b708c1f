# ============================================================================
# derates.sdc : on-chip variation and SRAM view derates
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# SRAM view
# ----------------------------------------------------------------------------
# The fakeregfile_64x64 view is typical only (0.7 V, 25 C). The kit's own
# flip-flops are about 1.45 times slower at the slow corner and 0.75 times as
# fast at the fast corner, so the macro is derated by those ratios, and by the
# 10% floor for a typical-only view on the other side. Its setup and hold
# times grow by at least the floor at every corner, since a smaller hold time
# would help. The sign-off role or the flow's CORNER picks the corner, and a
# session that names none gets both extremes.
set corner_role ""
foreach variable {SIGNOFF_ROLE CORNER} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set corner_role [string tolower $::env($variable)]
        break
    }
}
switch -- $corner_role {
    slow - ss    { set sram_early 0.90; set sram_late 1.45 }
    fast - ff    { set sram_early 0.75; set sram_late 1.10 }
    typical - tt { set sram_early 0.90; set sram_late 1.10 }
    default      { set sram_early 0.75; set sram_late 1.45 }
}
set sram_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram_cells]} {
    set_timing_derate -early $sram_early -cell_delay $sram_cells
    set_timing_derate -late  $sram_late  -cell_delay $sram_cells
    set_timing_derate -early 1.10        -cell_check $sram_cells
    set_timing_derate -late  $sram_late  -cell_check $sram_cells
}
