# ============================================================================
# scan_swap.tcl : every flop of the partition becomes a scan flop
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/floorplan.odb

# SDFHx1 has QN only, like DFFHQNx1, so the function is kept and every
# chain inverts at each stage.
set swapped [scan_swap $plain_flop $scan_flop scan_en]
puts "scan swap: $swapped flops to $scan_flop"

# The partition has no asynchronous or negative-edge registers.
set left [non_scan_registers SDF*]
if {[llength $left] > 0} {
  error "registers without scan: [lmap inst [lrange $left 0 9] {$inst getName}]"
}

save_stage $build_dir/scan_swap
