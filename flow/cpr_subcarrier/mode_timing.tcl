# ============================================================================
# mode_timing.tcl : slack of one stage in one mode at one corner
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)

open_stage $build_dir/$stage.odb

# Clocks are ideal before the tree and propagated from it on, where the port
# budgets follow the tree.
set built [expr {$stage in {cts route final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_prefix.$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $min_signal_layer-$max_routing_layer

switch -- $stage {
  final   { read_spef $build_dir/final.spef }
  route   { read_spef $build_dir/route.spef }
  default { estimate_parasitics -placement }
}

set line [format "%-12s %-6s %s  WNS %7.1f  TNS %9.1f  hold %7.1f  hold TNS %8.1f" $stage $mode $corner_tag \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "timing: $line"
set stream [open $build_dir/mode_timing.txt a]
puts $stream $line
close $stream
