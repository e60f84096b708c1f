# ============================================================================
# abstract.tcl : LEF abstract of the routed partition for the top
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/final.odb

# Every layer up to M5 is closed over the partition; the top routes above.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
