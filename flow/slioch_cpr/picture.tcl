# ============================================================================
# picture.tcl : placed top as a small PNG
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl

set stage [env_or STAGE detail_place]
read_physical_views
read_lef $partition_lef
read_def $build_dir/$stage.def

# Partitions, the center region and the M6 and M7 straps
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Regions true]

# About 1600 pixels across the strip
set block [ord::get_db_block]
set die_w [expr {double([[$block getDieArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [format %.3f [expr {$die_w / 1600.0}]] {*}$options \
  [file normalize $build_dir/[env_or PICTURE place].png]
