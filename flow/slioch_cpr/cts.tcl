# ============================================================================
# cts.tcl : clock trees, hierarchy balance and setup repair of the top
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

if {$corner ne "ss"} {
  error "the clock tree is balanced and setup repaired at the slow corner, not $corner"
}
open_top_stage $build_dir/detail_place.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform prices clock wires at 51 ohm/um. The trunks run on M5 and
# above, at about 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The partitions' clk pins leave the clk net for a branch of their own, so
# that the builder balances the top's registers alone. It ignores
# set_clock_latency on pins, and partition pins given to it as sinks, with
# their views' insertion delay, came out up to 110 ps late, because the
# 270 um from the center to the far partitions cost more than the tree
# above the top's registers.
set partitions [concat $west_partitions $east_partitions]
make_net clk_partitions
foreach name $partitions {
  disconnect_pin clk $name/clk
  connect_pin clk_partitions $name/clk
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels

# The branch starts at the clk pin and gets a tree of its own over the
# eight pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
make_instance clk_partitions_root $clock_root_buffer
place_inst -name clk_partitions_root -location [list \
  [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - $branch_root_offset}]]
connect_pin clk clk_partitions_root/A
connect_pin clk_partitions clk_partitions_root/Y
clock_tree_synthesis -clk_nets clk_partitions \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance across the hierarchy
# ----------------------------------------------------------------------------
# Each partition's registers sit at its clk pin's arrival plus the middle of
# its view's clock tree path. That is moved to the mean arrival of the top's
# clk registers on placement estimates and again on global routes. The
# routed design is balanced once more on extraction, which puts the
# partitions 20 to 25 ps earlier than either estimate.
balance_partitions {estimate_parasitics -placement}

global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
balance_partitions {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the top's registers, which
# the constraints find only once the tree stands. Repair leaves the tree as
# it is, so the balance holds.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Power recovery
if {$recover_power > 0} {
  repair_timing -recover_power $recover_power -setup_margin $recover_setup_margin
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_balance [partition_insertion_mid]
report_worst_slack -max
report_tns
report_design_area

save_stage $build_dir/cts
