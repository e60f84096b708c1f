# ============================================================================
# hold.tcl : hold repair of the top at the fast corner
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

# A session holds one corner. With two loaded, the timer gave the port
# delays' reference pin its slow latency at the fast corner too, and hold
# repair padded a thousand port paths that meet.
if {$corner ne "ff"} {
  error "hold is repaired at the fast corner, not $corner"
}
open_top_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Repair on global routes
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_balance [partition_insertion_mid]

# Release 1.3 pads only the paths into the partitions' pins by the margin
if {$partition_hold_margin > 0} {
  set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $partition_hold_margin}] \
    [get_pins -of_objects [get_cells u_sc*] -filter "name == clk"]
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing

report_clock_balance [partition_insertion_mid]
report_worst_slack -min
report_worst_slack -max
report_design_area

save_stage $build_dir/hold
