# ============================================================================
# change_order.tcl : repair patch on the routed top
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/common/change_order.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

set out_dir  $::env(FIX_DIR)
set start_db $::env(FIX_START)

open_top_stage $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill out, routing state in
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The cones of the changed registers are copied from the new netlist; the
# registers themselves keep their cells, places and clock leaves. Copied
# cells and nets take the prefix fix, since release 1.4's change order left
# cells and nets named eco_N.
set ::touched {}
source $::env(FIX_PATCH)
if {[llength $eco_new_registers]} {
  error "change order: the patch adds registers, which this change order does not place"
}
set new_insts [apply_patch $eco_cells $eco_connections $eco_dead_cells fix]
place_by_neighbours $new_insts
set center [[ord::get_db_block] findGroup center]
foreach inst $new_insts {
  $center addInst $inst
}

# ----------------------------------------------------------------------------
# Legal places and routing
# ----------------------------------------------------------------------------
global_connect
legalize_new $new_insts
route_touched $::touched $out_dir $min_signal_layer $max_signal_layer

write_db $out_dir/change_order.odb
write_def $out_dir/change_order.def
