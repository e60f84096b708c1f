# ============================================================================
# macro_place.tcl : partitions, center region and taps
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/floorplan.odb
source $build_dir/outline.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f $value] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
foreach {name x orientation} $outline_placements {
  place_macro -macro_name $name -location [list $x $outline_partition_y] \
    -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-6s %s at (%s, %s) to (%s, %s)" $name [$inst getOrient] \
    [um [expr {double([$box xMin]) / $dbu}]] [um [expr {double([$box yMin]) / $dbu}]] \
    [um [expr {double([$box xMax]) / $dbu}]] [um [expr {double([$box yMax]) / $dbu}]]]
}

# ----------------------------------------------------------------------------
# Center region
# ----------------------------------------------------------------------------
# Every standard cell of the netlist is the top's own logic and stays in the
# center. The region is inclusive, so buffers added later may still stand in
# the channels and margins next to the ports and pins that they drive.
set region [odb::dbRegion_create $block center]
odb::dbBox_create $region [dbu $outline_center_x1] [dbu $outline_partition_y] \
  [dbu $outline_center_x2] [dbu [expr {$outline_partition_y + $outline_partition_h}]]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region center]
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts "macro: $members cells in the center region"

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# The halo keeps cells clear of the partitions' edge pins; tapcell cuts it
# out of the rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "macro: $taps tap and end cells, [llength [$block getRows]] row pieces"

save_stage $build_dir/macro_place
