# ============================================================================
# eco_views.tcl : hand-off LEF abstract and Liberty of the ECO'd top
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

set eco_dir [env_or ECO_DIR build/eco/slioch_cpr]

# One corner a session, without the driving cells, as for release 1.0
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  error "set SDC_NO_DRIVERS=1 for a timing model"
}
open_top_stage $eco_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $eco_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $eco_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $eco_dir/$design.lef
}
