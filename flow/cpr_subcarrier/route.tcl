# ============================================================================
# route.tcl : global and detailed routing of the partition on M2 to M5
# ============================================================================

source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage_corners $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M5 carries the supply straps as well, so the partition routes on four
# signal layers and what M5 leaves between its straps.
set_routing_layers -signal $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $build_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary groute $build_dir/timing_summary.txt $repair_corners

# Repair on the routes' wires. A change re-routes only the touched nets.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

estimate_parasitics -global_routing
timing_summary grepair $build_dir/timing_summary.txt $repair_corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# Extracted wires take a few ps of hold from the estimate at the fast
# corner, most of it at the SRAM inputs, whose hold time is 55 ps there.
# Ends under the floor are padded again and only their nets are routed anew.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set summary [timing_summary routed $build_dir/timing_summary.txt $repair_corners]
set hold [tcl::mathfunc::min {*}[lmap scene [dict keys $summary] {lindex [dict get $summary $scene] 2}]]
if {$hold < $routed_hold_floor} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $routed_hold_floor
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -verbose 1
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/route.spef
  read_spef $build_dir/route.spef
  timing_summary rerouted $build_dir/timing_summary.txt $repair_corners
}

set violations 0
set stream [open $build_dir/route_drc.rpt r]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
puts "route: $violations violations after detailed routing"

save_stage $build_dir/route
if {$violations > 0} {
  error "$violations routing violations, listed in $build_dir/route_drc.rpt"
}
