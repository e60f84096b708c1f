# ============================================================================
# change_order.tcl : slip flag and revision 0x03 in metal only
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/common/change_order.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

set out_dir  $::env(METAL_DIR)
set start_db $::env(METAL_START)
source $::env(METAL_NETS)

open_top_stage $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The touched nets and their neighbours reach M7 (the estimate), so the
# router keeps the level's layers and M8 and M9 stay as they are.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental

# A net that loses a pin is routed again from nothing. A net that only
# gains one keeps its wires, and the router adds the new branch to them.
set ::lost {}
rename attach attach_net
proc attach {inst pin net} {
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} {
    lappend ::lost [$old getName]
  }
  attach_net $inst $pin $net
}

source flow/metal/connections.tcl

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] ||
      [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != $cells_before} {
  error "change order: $changed cells differ from the start"
}
puts "change order: every one of $cells_before cells keeps its master, name and place"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [lsort -unique $::touched]
set lost [lsort -unique $::lost]
puts "change order: [llength $touched] nets touched, [llength $lost] of them lose a pin and their wires"
set stream [open $out_dir/touched_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

route_touched $lost $out_dir $min_signal_layer $max_signal_layer

write_db $out_dir/change_order.odb
write_def $out_dir/change_order.def
