# ============================================================================
# views.tcl : LEF abstract and Liberty of a level after the change order
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
thread_setting

set out_dir $::env(SPARE_DIR)

# The partition's abstract only: its timing views come from its sign-off
# extraction. The top's models take one corner a session, without the
# driving cells.
if {$level eq "cpr_subcarrier"} {
  open_stage $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  error "set SDC_NO_DRIVERS=1 for a timing model"
}
open_top_stage $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
