# ============================================================================
# global_place.tcl : timing-driven global placement of the partition
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/pdn.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_routing_layer

set resize_option {}
if {$placement_resize_overflow != 1} {
  set resize_option [list -keep_resize_below_overflow $placement_resize_overflow]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$resize_option

estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage $build_dir/global_place
