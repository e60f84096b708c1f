# ============================================================================
# timing_view.tcl : partition Liberty view on sign-off parasitics
# ============================================================================

source flow/common/platform.tcl
thread_setting

# The constraints set globals of their own, so the names of this script
# carry a prefix.
set view_design $::env(LEVEL)
set view_layout $::env(LAYOUT)
set view_run    $::env(SIGNOFF_RUN)
set view_file   $::env(VIEW)

# ----------------------------------------------------------------------------
# Signed-off layout and parasitics at this corner
# ----------------------------------------------------------------------------
# The router's Tcl has no JSON package, so the layout's digest is found in
# the report's list of inputs by pattern.
set view_stream [open $view_run/report.json r]
set view_report [read $view_stream]
close $view_stream
set view_pattern "\"[regsub -all {[][{}()*+?.\\^$|]} $view_layout {\\&}]\": *\"(\[0-9a-f\]{64})\""
if {![regexp $view_pattern $view_report -> view_digest]
    || $view_digest ne [lindex [exec sha256sum $view_layout] 0]} {
  error "$view_run was not run on the present $view_layout"
}

read_timing_views
read_physical_views
read_def $view_layout
read_spef $view_run/parasitics/$corner_tag.spef

# ----------------------------------------------------------------------------
# Functional constraints without port drivers
# ----------------------------------------------------------------------------
# A driving cell on the clock port would count into every arc of the view.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
# A speed grade (GRADE) reads its own constraints.
set view_grade ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set view_grade _$::env(GRADE)
}
read_sdc constraints/$view_design$view_grade.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View of this corner alone
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view would take the
# slow delays.
file mkdir [file dirname $view_file]
write_timing_model -library_name ${view_design}_$corner -cell_name $view_design $view_file
puts "timing view: $view_file from $view_run/parasitics/$corner_tag.spef"
