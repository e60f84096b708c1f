# ============================================================================
# scan_stitch.tcl : six top chains by clock and location
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/global_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# The common stitch takes one clock; here each chain keeps to its own clock
# port, so that no chain mixes domains and none needs a lockup latch.
set domains [dict create]
foreach clock $scan_chain_clocks {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from $root, which has no chain"
  }
  dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains of one clock split its flops into bands from north to south, each
# ordered in a U by order_band. No chain may end on the first stage of a
# synchronizer, whose output would then reach the scan port unsynchronized.
set chains {}
set port $scan_first_port
foreach clock [dict keys $domains] {
  set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  set flops [dict get $domains $clock]
  set total [llength $flops]
  if {$total < $count} {
    error "$total scan flops on $clock for $count chains"
  }
  set first_stages [synchronizer_first_stages $flops]
  set by_height [lsort -integer -decreasing -index 1 [lmap flop $flops {
    list $flop [lindex [inst_center $flop] 1]
  }]]
  for {set k 0} {$k < $count} {incr k} {
    set band [lmap item [lrange $by_height [expr {$k * $total / $count}] \
                           [expr {($k + 1) * $total / $count - 1}]] {lindex $item 0}]
    set order [order_band $band [expr {round($scan_column_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]]

    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [lsearch -exact $first_stages [lindex $order $end]] >= 0} {
      incr end -1
    }
    if {$end < 0} {
      error "chain on scan_in\[$port\] holds only synchronizer first stages"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]

    set previous [port_net "scan_in\[$port\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $flop QN]
    }
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_dead_tie $old_net
    }
    $out_bterm connect $previous
    lappend chains [list $port $clock [lmap flop $order {$flop getName}]]
    incr port
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $build_dir/scan_chains.txt w]
puts $record "# scan_chains.txt : written by flow/slioch_cpr/scan_stitch.tcl"
foreach chain $chains {
  lassign $chain port clock names
  puts "scan chain $port ($clock): [llength $names] flops, [lindex $names 0] to [lindex $names end]"
  puts $record "chain $port $clock [llength $names]"
  foreach name $names {
    puts $record "  $name"
  }
}
close $record

save_stage $build_dir/scan_stitch
