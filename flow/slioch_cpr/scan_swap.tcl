# ============================================================================
# scan_swap.tcl : the top's own flops become scan flops
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/pdn.odb

# SDFHx1 has QN only, like DFFHQNx1, so the function is kept and every
# chain inverts at each stage. The partitions are hard macros and keep
# their own chains.
set swapped [scan_swap $plain_flop $scan_flop scan_en]
puts "scan swap: $swapped flops to $scan_flop"

# The reset synchronizers and the TAP clear asynchronously and tdo leaves on
# the falling edge of tck; no scan flop of the kit serves them.
set left [non_scan_registers SDF*]
foreach inst $left {
  puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) stays out of the chains"
}
puts "scan swap: [llength $left] registers without scan"

save_stage $build_dir/scan_swap
