# ============================================================================
# timing_model.tcl : Liberty model of the partition at one corner
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

# One corner a session: with several loaded, every model takes the slow
# clock-to-output. The constraints are read without their driving cells,
# which would count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  error "set SDC_NO_DRIVERS=1 for a timing model"
}
open_stage $build_dir/detail_place.odb
read_sdc $sdc_file
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
