# ============================================================================
# route.tcl : global and detailed routing of the top on M2 to M7
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

open_top_stage $build_dir/hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stop at M7, since M8 and M9 carry only the supply. Without
# -allow_congestion the global router stops on any overflow, so the
# detailed router never starts on a congested design.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

global_route -congestion_report_file $build_dir/congestion.rpt -verbose
puts "route: global route without overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Setup repair on the routes' wires at the slow corner. A change re-routes
# only the touched nets, and the tree stays as it is.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_balance [partition_insertion_mid]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------------
# Balance on extraction
# ----------------------------------------------------------------------------
# Extraction put the partitions' registers 20 to 25 ps earlier than the
# global routes did, which the balance and the hold repair went by. Buffers
# ahead of the partitions' clk pins mend that as a change order on the
# routed design: only the split nets are routed again.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/route.spef
  read_spef $::build_dir/route.spef
}

extract_for_timing
global_route -start_incremental
balance_partitions {
  place_new_cells
  global_route -end_incremental
  unroute_touched_nets
  detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_end_iter 64
  extract_for_timing
  global_route -start_incremental
}
global_route -end_incremental
report_clock_balance [partition_insertion_mid]
report_worst_slack -max
report_worst_slack -min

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
