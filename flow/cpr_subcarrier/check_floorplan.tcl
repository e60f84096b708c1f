# ============================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan rules
# ============================================================================

source flow/common/platform.tcl
source flow/common/strip.tcl
source flow/common/scan.tcl
source flow/cpr_subcarrier/settings.tcl
source $build_dir/outline.tcl

set def_file $build_dir/detail_place.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set def_file $::env(CHECK_DEF)
}
read_timing_views
read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set results {}
proc verdict {name failures detail} {
  set state [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
  if {[llength $failures] > 0} {
    set detail "$detail; [llength $failures] faults, first: [lrange $failures 0 4]"
  }
  puts "check $name: $state $detail"
  lappend ::results $state
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die xMax]]
set die_h  [um [$die yMax]]
set core_w [um [expr {[$core xMax] - [$core xMin]}]]
set core_h [um [expr {[$core yMax] - [$core yMin]}]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The die must be the outline that the floorplan derived, on the row and
# site grid. The floorplan sizes the core at 52% within half a point (the
# snap of the outline to the grid); placement may add up to six points of
# repair buffers on top.
set faults {}
if {abs($die_w - $outline_die_w) > 0.0005 || abs($die_h - $outline_die_h) > 0.0005} {
  lappend faults "die $die_w x $die_h, outline $outline_die_w x $outline_die_h"
}
set rows_exact  [expr {$core_h / $row_height}]
set sites_exact [expr {$core_w / $site_width}]
if {abs($rows_exact - round($rows_exact)) > 1e-6 || abs($sites_exact - round($sites_exact)) > 1e-6} {
  lappend faults "core $core_w x $core_h off the grid"
}
verdict outline $faults [format "die %.3f x %.3f um, core %d rows of %d sites" \
  $die_w $die_h [expr {round($rows_exact)}] [expr {round($sites_exact)}]]

set faults {}
if {abs($outline_utilization - $strip_utilization) > $utilization_tolerance} {
  lappend faults "sized at $outline_utilization"
}
verdict utilization_sized $faults [format "%.2f%% of the core (target %.0f%% +- %.1f)" \
  [expr {100 * $outline_utilization}] [expr {100 * $strip_utilization}] [expr {100 * $utilization_tolerance}]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$used / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
set faults {}
if {$placed < $strip_utilization - $utilization_tolerance || $placed > $strip_utilization + $placed_utilization_allowance} {
  lappend faults [format "%.2f%%" [expr {100 * $placed}]]
}
verdict utilization_placed $faults [format "%.2f%% with taps and repairs (%.1f%% to %.1f%%)" \
  [expr {100 * $placed}] [expr {100 * ($strip_utilization - $utilization_tolerance)}] \
  [expr {100 * ($strip_utilization + $placed_utilization_allowance)}]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set faults {}
if {[llength $srams] != 2} {
  lappend faults "[llength $srams] SRAMs"
}
set grid [expr {round($macro_grid * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {[$box yMin] % $grid != 0} {
    lappend faults "$name off the $macro_grid um grid"
  }
  set north [string match $sram_a_pattern $name]
  set south [string match $sram_b_pattern $name]
  if {$north && [um [expr {[$core yMax] - [$box yMax]}]] > $macro_grid} {
    lappend faults "$name not at the north edge"
  }
  if {$south && [um [expr {[$box yMin] - [$core yMin]}]] > $macro_grid} {
    lappend faults "$name not at the south edge"
  }
  if {!$north && !$south} {
    lappend faults "$name is neither line"
  }
}
if {[llength $srams] == 2} {
  set a [[lindex $srams 0] getBBox]
  set b [[lindex $srams 1] getBBox]
  if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
    lappend faults "SRAMs overlap"
  }
}
verdict macros $faults "deskew SRAM north, re-skew SRAM south, fixed, inside the core, on the $macro_grid um grid"

# Orientation, and every signal pin of the macro on its east edge
set faults {}
foreach inst $srams {
  if {[$inst getOrient] ne $sram_orientation} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
  set east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMax] != $east} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not on the east edge"
      break
    }
  }
}
verdict macro_orientation $faults "$sram_orientation, pins facing the logic to the east"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set faults {}
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend faults [$inst getName]
    }
  }
}
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr channels
  }
}
if {$channels < [llength $srams]} {
  lappend faults "$channels density channels for [llength $srams] SRAMs"
}
verdict keepouts $faults "no cell within $macro_halo_x x $macro_halo_y um of an SRAM, $channels half-density channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set faults {}
set counts [dict create north 0 south 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} $name {} base
  set side east
  set layer $pin_layer_ew
  if {$base in $north_pins} {
    set side north
    set layer $pin_layer_ns
  } elseif {$base in $south_pins} {
    set side south
    set layer $pin_layer_ns
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name unplaced"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set found [pin_side $box]
      set found_layer [[$box getTechLayer] getName]
      if {$found ne $side || $found_layer ne $layer} {
        lappend faults "$name $found $found_layer"
      }
    }
  }
  dict incr counts $side
}
verdict pin_sides $faults [format "north %d on %s (rx), south %d on %s (tx), east %d on %s" \
  [dict get $counts north] $pin_layer_ns [dict get $counts south] $pin_layer_ns [dict get $counts east] $pin_layer_ew]

# Supply pins: M5 only, centred on the rows of the top's M6 straps
set faults {}
set supply_pins 0
foreach {net_name first} [list VDD $TOP_M6_OFFSET VSS [expr {$TOP_M6_OFFSET + $TOP_M6_PITCH / 2.0}]] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend faults "$net_name has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      set layer [[$box getTechLayer] getName]
      set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set steps [expr {($centre - $first) / $TOP_M6_PITCH}]
      if {$layer ne $supply_layer || abs($steps - round($steps)) > 1e-4} {
        lappend faults "$net_name $layer at y $centre"
      }
    }
  }
}
verdict supply_pins $faults "$supply_pins shapes on $supply_layer at the rows of a $TOP_M6_PITCH um M6 pitch"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops [$inst getName]
  } elseif {$name eq $plain_flop} {
    lappend faults "[$inst getName] not swapped"
  }
}
set forbidden [lmap inst [synchronizer_first_stages [lmap name $scan_flops {$block findInst $name}]] {$inst getName}]
set stitched [dict create]
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign [trace_chain SDFH* scan_in scan_out $k] state chain
  if {$state ne "ok"} {
    lappend faults "chain $k broken after [llength $chain] flops"
    continue
  }
  lappend lengths [llength $chain]
  foreach name $chain {
    if {[dict exists $stitched $name]} {
      lappend faults "$name in two chains"
    }
    dict set stitched $name $k
  }
  if {[lsearch -exact $forbidden [lindex $chain end]] >= 0} {
    lappend faults "chain $k ends on a synchronizer"
  }
}
if {[dict size $stitched] != [llength $scan_flops]} {
  lappend faults "[dict size $stitched] of [llength $scan_flops] scan flops stitched"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "unequal chains $lengths"
}
verdict scan_chains $faults "$scan_chains chains of $lengths flops, [llength $forbidden] synchronizer first stages kept off the ends"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set faults {}
if {$max_routing_layer ne "M5"} {
  lappend faults "flow routes up to $max_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layers [expr {[$wire isVia] ? {} : [list [$wire getTechLayer]]}]
      foreach layer $layers {
        if {[$layer getRoutingLevel] > $top_level} {
          lappend faults "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers $faults "signals $min_signal_layer to $max_routing_layer, supply on $supply_layer, nothing above"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set passed [llength [lsearch -all $results PASS]]
puts "check summary: $passed of [llength $results] items pass on $def_file"
if {$passed != [llength $results]} {
  exit 1
}
