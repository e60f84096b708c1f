# ============================================================================
# eco.tcl : functional change order on the routed top
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
source flow/slioch_cpr/clock_balance.tcl
thread_setting

set eco_dir [env_or ECO_DIR build/eco/slioch_cpr]
set start_db [env_or ECO_START $build_dir/final.odb]

open_top_stage $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $eco_dir/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set touched {}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Bus brackets in a name are escaped, as reading the netlist stores them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# ----------------------------------------------------------------------------
# Fill out, routing state in
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells of the new cones
# ----------------------------------------------------------------------------
# Copied logic keeps the new netlist's number behind an eco_ prefix, and new
# registers keep their names, which equivalence pairs with the RTL. The new
# registers are scan flops from the start.
set center [$block findGroup center]
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set inst [odb::dbInst_create $block [master_of $master_name] eco$name]
  lappend new_insts $inst
}
foreach entry $eco_new_registers {
  lassign $entry name master_name clock outputs
  set inst [odb::dbInst_create $block [master_of $scan_flop] [db_name $name]]
  lappend new_insts $inst
  foreach {pin net_name} $outputs {
    attach $inst $pin [net_named $net_name]
  }
}
foreach inst $new_insts {
  $center addInst $inst
}

# Every pin of a copied cell, then the changed endpoints
foreach entry $eco_connections {
  lassign $entry cell pin kind target
  if {[$block findInst eco$cell] ne "NULL"} {
    set inst [$block findInst eco$cell]
  } else {
    set inst [find_inst $cell]
  }
  switch $kind {
    net {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        error "eco: no net $target in the routed top"
      }
    }
    port {
      set bterm [$block findBTerm $target]
      set net [$bterm getNet]
    }
    new {
      set net [net_named $target]
    }
  }
  attach $inst $pin $net
}
puts "eco: [llength $eco_cells] logic cells and [llength $eco_new_registers] registers added"

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------
set swept 0
foreach name $eco_dead_cells {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
set empty_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets $net
  }
}
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
puts "eco: $swept cells of the old cones swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it shares nets
# with, repeated so that cells deep in a cone settle between their
# neighbours; the legalizer then moves only new cells.
array set position {}
foreach inst $new_insts {
  set position([$inst getName]) {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[info exists position($name)]} {
          if {$position($name) eq ""} {
            continue
          }
          lassign $position($name) x y
        } else {
          if {[$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
            continue
          }
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place $position([$inst getName])
  if {$place eq ""} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
# Each new register joins the nearest leaf of its clock whose sinks stay
# within the tree's cluster size and a few more.
set leaf_limit [expr {$clock_cluster_size + 4}]
proc leaf_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  error "eco: clock net [$net getName] has no driver"
}

array set leaf_sinks {}
foreach {clock leaves} $eco_clock_leaves {
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    set leaf_sinks($leaf) [expr {[llength [$net getITerms]] - 1}]
  }
}
set added_sinks {}
foreach entry $eco_new_registers {
  lassign $entry name master_name clock outputs
  set inst [find_inst $name]
  lassign $position([db_name $name]) x y
  set best ""
  set best_distance 1e12
  foreach leaf [dict get $eco_clock_leaves $clock] {
    if {$leaf_sinks($leaf) >= $leaf_limit} {
      continue
    }
    lassign [leaf_driver_center [$block findNet $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $clock with room for $name"
  }
  attach $inst CLK [$block findNet $best]
  incr leaf_sinks($best)
  lappend added_sinks $best
}
foreach leaf [lsort -unique $added_sinks] {
  puts "eco: clock leaf $leaf now drives $leaf_sinks($leaf) sinks"
}

# The new registers go into the chain of the nearest scan flop of their
# clock, ahead of it, ordered along x so that the segment stays short.
proc nearest_scan_flop {x y leaves new_names} {
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    foreach iterm [[$::block findNet $leaf] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::scan_flop || [$inst getName] in $new_names} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

set new_names {}
set sum_x 0.0
set sum_y 0.0
foreach entry $eco_new_registers {
  set name [db_name [lindex $entry 0]]
  lappend new_names $name
  lassign $position($name) x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $new_names]
set clock [lindex [lindex $eco_new_registers 0] 2]
set successor [nearest_scan_flop [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
  [dict get $eco_clock_leaves $clock] $new_names]
set scan_in_net [[$successor findITerm SI] getNet]
set scan_enable_net [[$successor findITerm SE] getNet]

set ordered [lsort -command {apply {{a b} {
  expr {[lindex $::position($a) 0] < [lindex $::position($b) 0] ? -1 : 1}
}}} $new_names]
set previous_net $scan_in_net
set index 0
foreach name $ordered {
  set inst [$block findInst $name]
  attach $inst SI $previous_net
  attach $inst SE $scan_enable_net
  set previous_net [[$inst findITerm QN] getNet]
  incr index
}
attach $successor SI $previous_net
puts "eco: $index registers stitched ahead of [$successor getName]"

# ----------------------------------------------------------------------------
# Power and legal places
# ----------------------------------------------------------------------------
global_connect

set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0.0
foreach inst $new_insts {
  lassign $position([$inst getName]) x y
  set box [$inst getBBox]
  set moved [expr {max($moved, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
}
puts [format "eco: new cells legalized, largest move %.2f um" [expr {$moved / $dbu}]]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $eco_dir/congestion_eco.rpt

detailed_route \
  -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -droute_end_iter 64 \
  -verbose 1

set violations 0
set stream [open $eco_dir/route_drc.rpt r]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
puts "eco: $violations violations after detailed routing"

write_db $eco_dir/eco_route.odb
write_def $eco_dir/eco_route.def
