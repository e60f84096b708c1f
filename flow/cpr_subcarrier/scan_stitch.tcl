# ============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/global_place.odb

set chains [scan_stitch SDFH* $scan_chains scan_in scan_out $chain_column_width]

set record [open $build_dir/scan_chains.txt w]
puts $record "# scan_chains.txt : written by flow/cpr_subcarrier/scan_stitch.tcl"
set k 0
foreach chain $chains {
  puts "scan chain $k: [llength $chain] flops, [lindex $chain 0] to [lindex $chain end]"
  puts $record "chain $k [llength $chain]"
  foreach name $chain {
    puts $record "  $name"
  }
  incr k
}
close $record

save_stage $build_dir/scan_stitch
save_netlist $build_dir/scan_stitch.v
