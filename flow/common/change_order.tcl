# ============================================================================
# change_order.tcl : procedures of a change order on a routed database
# ============================================================================

set ::touched {}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "change order: no master $name"
  }
  return $master
}

# Bus brackets in a name are escaped, as reading the netlist stores them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "change order: no instance $name"
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change order: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# An input port that drives a single buffer reaches the logic behind it, so
# that copied cells keep the port's buffer ahead of them.
proc port_load_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Patch of copied cones
# ----------------------------------------------------------------------------
# Copied cells keep the new netlist's name behind a prefix, eco unless the
# change order gives its own. Each
# connection names a net of the routed database, a port, or a new net; the
# old cones' cells are swept with the nets left empty. A register of the
# routed database keeps its clock pin on its leaf of the tree. Returns the
# new instances.
proc apply_patch {cells connections dead_cells {prefix eco}} {
  set block [ord::get_db_block]
  set new_insts {}
  foreach entry $cells {
    lassign $entry name master_name
    lappend new_insts [odb::dbInst_create $block [master_of $master_name] $prefix$name]
  }
  foreach entry $connections {
    lassign $entry cell pin kind target
    if {[$block findInst $prefix$cell] ne "NULL"} {
      set inst [$block findInst $prefix$cell]
    } else {
      set inst [find_inst $cell]
      if {$pin eq "CLK"} {
        continue
      }
    }
    switch $kind {
      net {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
          error "change order: no net $target in the routed database"
        }
      }
      port {
        set net [port_load_net $target]
      }
      new {
        set net [net_named $target]
      }
    }
    attach $inst $pin $net
  }
  puts "change order: [llength $cells] cells added"

  foreach name $dead_cells {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend ::touched [$net getName]
      }
    }
    odb::dbInst_destroy $inst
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
  puts "change order: [llength $dead_cells] cells of the old cones swept"
  return $new_insts
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that it shares nets
# with, repeated so that cells deep in a cone settle between their
# neighbours. A cell without a placed neighbour is an error.
proc place_by_neighbours {new_insts} {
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
      error "change order: no placed neighbour for [$inst getName]"
    }
    lassign $place x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Only the new cells move: every other placed cell is locked around the
# legalizer and placed again after it.
proc legalize_new {new_insts} {
  set new_set [dict create]
  set before [dict create]
  foreach inst $new_insts {
    dict set new_set [$inst getName] 1
    dict set before [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

  set moved 0
  foreach inst $new_insts {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
  }
  puts [format "change order: %d new cells legalized, largest move %.2f um" [llength $new_insts] \
    [expr {$moved / double([[ord::get_db_block] getDefUnits])}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The touched nets lose their wires and are routed again with the new ones;
# every other wire stays as routed.
proc route_touched {nets report_dir bottom top} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "change order: $rerouted nets to route"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_change_order.rpt

  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -droute_end_iter 64 \
    -verbose 1

  set violations 0
  set stream [open $report_dir/route_drc.rpt r]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $stream
  puts "change order: $violations violations after detailed routing"
  if {$violations} {
    error "change order: $violations routing violations"
  }
}
