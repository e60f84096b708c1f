# ============================================================================
# check_floorplan.tcl : placed top against its floorplan and scan targets
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/strip.tcl
source flow/slioch_cpr/settings.tcl

open_top_stage [env_or CHECK_DB $build_dir/detail_place.odb]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc um {value} { return [format %.3f $value] }

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "check: pass  $item: $detail"
  } else {
    puts "check: FAIL  $item: $detail"
    incr ::failures
  }
}

set die   [$block getDieArea]
set die_w [to_um [$die xMax]]
set die_h [to_um [$die yMax]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs($die_w - $strip_aspect * $die_h) < 0.001}] \
  outline "die [um $die_w] x [um $die_h] um, aspect [format %.4f [expr {$die_w / $die_h}]]"

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set expected [concat $west_partitions $east_partitions]
verdict [expr {[lsort [dict keys $partitions]] eq [lsort $expected]}] partitions \
  "[dict size $partitions] blocks: [lsort [dict keys $partitions]]"

set center_box ""
set center_x1 0.0
set center_x2 0.0
set region [$block findRegion center]
if {$region ne "NULL"} {
  set center_box [lindex [$region getBoundaries] 0]
}
verdict [expr {$center_box ne ""}] center "region [expr {$center_box eq "" ? "missing" : "found"}]"

if {$center_box ne "" && [dict size $partitions] == [llength $expected]} {
  set center_x1 [to_um [$center_box xMin]]
  set center_x2 [to_um [$center_box xMax]]
  set ys {}
  foreach {names orientation side} [list $west_partitions $west_orientation west $east_partitions $east_orientation east] {
    foreach name $names {
      set inst [dict get $partitions $name]
      set box  [$inst getBBox]
      lappend ys [$box yMin]
      set placed_side [expr {[to_um [$box xMax]] <= $center_x1 ? "west" : ([to_um [$box xMin]] >= $center_x2 ? "east" : "center")}]
      verdict [expr {[$inst getOrient] eq $orientation && $placed_side eq $side && [$inst isFixed]}] \
        "partition $name" "[$inst getOrient], [string tolower [$inst getPlacementStatus]], $placed_side of the center"
    }
  }
  verdict [expr {[llength [lsort -unique $ys]] == 1}] row "partitions at y [lmap y [lsort -unique $ys] {um [to_um $y]}] um"

  set spans [list [list 0.0 0.0]]
  dict for {name inst} $partitions {
    set box [$inst getBBox]
    lappend spans [list [to_um [$box xMin]] [to_um [$box xMax]]]
  }
  lappend spans [list $center_x1 $center_x2] [list $die_w $die_w]
  set spans [lsort -real -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    set limit [expr {$i == 1 || $i == [llength $spans] - 1 ? $strip_end_gap + $macro_grid : $strip_channel}]
    verdict [expr {$gap > 0.0 && $gap <= $limit + 1e-6}] "channel $i" \
      "[um $gap] um from [um [lindex $spans [expr {$i - 1}] 1]] to [um [lindex $spans $i 0]] (at most [um $limit])"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc partition_span {k} {
  set box [[[ord::get_db_block] findInst u_sc$k] getBBox]
  return [list [to_um [$box xMin]] [to_um [$box xMax]]]
}

set bad_pins {}
set counted [dict create north 0 south 0 west 0 center 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend bad_pins "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layers [lsort -unique [lmap geometry [[lindex $bpins 0] getBoxes] {[$geometry getTechLayer] getName}]]
  set edge ""
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }

  set want ""
  set span {}
  if {[regexp {^(rx|tx)_(valid|data)\[(\d+)\]$} $name -> direction kind bit]} {
    set want [expr {$direction eq "rx" ? "north" : "south"}]
    set span [partition_span [expr {$kind eq "valid" ? $bit : $bit / 64}]]
    set layer $pin_layer_ns
  } elseif {$name in $north_center_pins} {
    set want north
    set span [list $center_x1 $center_x2]
    set layer $pin_layer_ns
  } else {
    foreach pattern $west_pins {
      if {[string match $pattern $name]} {
        set want west
        set layer $pin_layer_ew
      }
    }
  }
  if {$want eq ""} {
    lappend bad_pins "$name has no side"
  } elseif {$edge ne $want || $layers ne $layer} {
    lappend bad_pins "$name on [expr {$edge eq "" ? "no edge" : $edge}] $layers, not $want $layer"
  } elseif {[llength $span] == 2 && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
    lappend bad_pins "$name at x [um $x] outside [um [lindex $span 0]] to [um [lindex $span 1]]"
  } else {
    dict incr counted [expr {$name in $north_center_pins ? "center" : $want}]
  }
}
verdict [expr {[llength $bad_pins] == 0}] "pin sides" \
  "north [dict get $counted north], south [dict get $counted south], west [dict get $counted west], center [dict get $counted center]; [llength $bad_pins] misplaced [lrange $bad_pins 0 4]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell within the halo of a partition, and the center's own
# cells inside the center region.
set halo [expr {round($partition_halo * $dbu)}]
set intruders {}
set outside {}
set members 0
set member_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend outside "[$inst getName] unplaced"
    continue
  }
  set box [$inst getBBox]
  dict for {name partition_inst} $partitions {
    set keep [$partition_inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
  if {$center_box ne "" && [$inst getGroup] ne "NULL"} {
    incr members
    set member_area [expr {$member_area + [to_um [$box dx]] * [to_um [$box dy]]}]
    if {[$box xMin] < [$center_box xMin] || [$box xMax] > [$center_box xMax] ||
        [$box yMin] < [$center_box yMin] || [$box yMax] > [$center_box yMax]} {
      lappend outside [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "partition halo" \
  "[llength $intruders] cells within [um $partition_halo] um of a partition [lrange $intruders 0 4]"
verdict [expr {[llength $outside] == 0 && $members > 0}] "center cells" \
  "$members in the region, [llength $outside] outside [lrange $outside 0 4]"
if {$center_box ne ""} {
  set region_area [expr {[to_um [$center_box dx]] * [to_um [$center_box dy]]}]
  puts [format "check: note  center utilization %.1f%% of %.1f um2 (sized at %.0f%%)" \
    [expr {100.0 * $member_area / $region_area}] $region_area [expr {100 * $strip_utilization}]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals from M2 to M7 at the top, M8 and M9 for supply alone, and the
# partition abstract held to M5.
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set layers_ok [expr {$min_signal_layer eq "M2" && $max_signal_layer eq "M7"}]
set abstract_top 0
foreach mterm [[[dict get $partitions [lindex $expected 0]] getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set abstract_top [expr {max($abstract_top, [[$geometry getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach obstruction [[[dict get $partitions [lindex $expected 0]] getMaster] getObstructions] {
  set abstract_top [expr {max($abstract_top, [[$obstruction getTechLayer] getRoutingLevel])}]
}
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_number $max_signal_layer]} {
        incr signal_high
      }
    }
  }
}
set supply_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$layers_ok && $abstract_top <= [layer_number M5] && $signal_high == 0 &&
               "M8" in $supply_layers && "M9" in $supply_layers}] "routing layers" \
  "signals $min_signal_layer-$max_signal_layer, partition abstract up to M$abstract_top, $signal_high signal shapes above $max_signal_layer, supply on $supply_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set first_stages [lmap inst [synchronizer_first_stages [lmap name [dict keys $scan_flops] {$block findInst $name}]] {$inst getName}]
set port $scan_first_port
foreach clock $scan_chain_clocks {
  lassign [trace_chain SDF* scan_in scan_out $port] status chain
  set clocks [lsort -unique [lmap name $chain {clock_root [[$block findInst $name] findITerm CLK]}]]
  set tail [lindex $chain end]
  foreach name $chain {
    dict incr scan_flops $name
  }
  verdict [expr {$status eq "ok" && [llength $chain] > 0 && $clocks eq [list $clock] &&
                 [lsearch -exact $first_stages $tail] < 0}] "chain $port" \
    "$status, [llength $chain] flops on $clocks, ends on $tail"
  incr port
}
set missing [llength [lsearch -all -exact [dict values $scan_flops] 0]]
set doubled [llength [lsearch -all -regexp [dict values $scan_flops] {^([2-9]|\d\d+)$}]]
verdict [expr {$missing == 0 && $doubled == 0 && [dict size $scan_flops] > 0}] "chain cover" \
  "[dict size $scan_flops] scan flops, $missing in no chain, $doubled in more than one"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
