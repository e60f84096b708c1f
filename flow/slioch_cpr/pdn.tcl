# ============================================================================
# pdn.tcl : top power grid, bump feed points and channel tracks
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/pins.odb
source $build_dir/outline.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { return [format %.3f $value] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

set core     [$block getCoreArea]
set core_llx [to_um [$core xMin]]
set core_lly [to_um [$core yMin]]
set core_urx [to_um [$core xMax]]
set core_ury [to_um [$core yMax]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition supply rows
# ----------------------------------------------------------------------------
# The partition's supply pins are M5 shapes on the rows where the top's M6
# straps must cross. The rows are read from its abstract and held to
# TOP_M6_PITCH; every partition has the same rows, mirrored or not.
set master [[ord::get_db] findMaster $partition]
set pin_rows {}
set pin_height 0.0
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    error "the partition abstract has no $net_name pin"
  }
  set ys {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin_height [expr {max($pin_height, [to_um [expr {[$box yMax] - [$box yMin]}]])}]
    }
  }
  set ys [lsort -integer -unique $ys]
  if {[llength $ys] < 2} {
    error "the partition abstract has [llength $ys] $net_name rows on M5"
  }
  set widest 0.0
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set widest [expr {max($widest, [to_um [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}]])}]
  }
  if {abs($widest - $TOP_M6_PITCH) > 0.001} {
    error "$net_name rows of the partition are up to [um $widest] um apart, not TOP_M6_PITCH = $TOP_M6_PITCH"
  }
  foreach y $ys {
    lappend pin_rows [list [expr {$outline_partition_y + [to_um $y]}] $net_name]
  }
}
set pin_rows [lsort -real -index 0 $pin_rows]

# Both rails must cross each SRAM inside the partition at 13 um or less, so
# that the drop along its M5 straps stays within the partition's share.
if {$TOP_M6_PITCH > 13.0} {
  error "TOP_M6_PITCH $TOP_M6_PITCH um leaves the SRAMs without M6 straps at 13 um"
}
if {abs($pin_height - $m6_width) > 0.001} {
  error "partition supply pins are [um $pin_height] um high, the M6 straps $m6_width um"
}

# Middle band: each gap of half a pitch between two rows of opposite rails
# is split in band_m6_split, the added straps alternating with them. Where
# the partition already has pins at such rows, they are taken as they are.
set band_lo [expr {$outline_partition_y + $outline_partition_h * (1.0 - $band_fraction) / 2.0}]
set band_hi [expr {$outline_partition_y + $outline_partition_h * (1.0 + $band_fraction) / 2.0}]
if {$band_m6_split % 2 == 0 || $band_m7_split % 2 == 0} {
  error "band splits must be odd to keep the rails alternating"
}
set band_rows {}
for {set i 1} {$i < [llength $pin_rows]} {incr i} {
  lassign [lindex $pin_rows [expr {$i - 1}]] y0 net0
  lassign [lindex $pin_rows $i] y1 net1
  if {$y0 < $band_lo || $y1 > $band_hi || $net0 eq $net1 || $y1 - $y0 < $TOP_M6_PITCH / 2.0 - 0.001} {
    continue
  }
  set step [expr {($y1 - $y0) / $band_m6_split}]
  for {set j 1} {$j < $band_m6_split} {incr j} {
    lappend band_rows [list [expr {$y0 + $j * $step}] [expr {$j % 2 ? $net1 : $net0}]]
  }
}
set m6_rows [lsort -real -index 0 [concat $pin_rows $band_rows]]

# Margins: the rows above and below the partitions hold the symbols' port
# and hold buffers, whose rails would otherwise be fed only from the
# channels, up to 30 um away along M1 and M2. Each margin gets an M6 pair
# across the die, and M3 straps over the partitions' columns join it to the
# rails.
set margins [list \
  [list $core_lly $outline_partition_y] \
  [list [expr {$outline_partition_y + $outline_partition_h}] $core_ury]]
foreach margin $margins nets {{VDD VSS} {VSS VDD}} {
  lassign $margin low high
  foreach share $margin_m6_rows net_name $nets {
    lappend m6_rows [list [expr {$low + $share * ($high - $low)}] $net_name]
  }
}
set m6_rows [lsort -real -index 0 $m6_rows]
puts "pdn: [llength $pin_rows] M6 rows on partition pins, [llength $band_rows] more in the band [um $band_lo] to [um $band_hi] um"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# M5 straps over the center and one pair down the middle of every channel,
# which feed the rails of the center, of the channels and of the margins.
# Nothing of the top's grid runs on M5 over a partition.
set pair [expr {$m5_width + $m5_spacing}]
set center_straps [expr {int(floor(($outline_center_x2 - $outline_center_x1) / $m5_pitch))}]
set first [expr {$outline_center_x1 + (($outline_center_x2 - $outline_center_x1) - ($center_straps - 1) * $m5_pitch - $pair) / 2.0}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [um [expr {$first - $core_llx}]] -number_of_straps $center_straps

set regions [list [list $core_llx $core_llx]]
foreach {name x orientation} $outline_placements {
  lappend regions [list $x [expr {$x + $outline_partition_w}]]
}
lappend regions [list $outline_center_x1 $outline_center_x2] [list $core_urx $core_urx]
set regions [lsort -real -index 0 $regions]
set channels {}
for {set i 1} {$i < [llength $regions]} {incr i} {
  set west_edge [lindex $regions [expr {$i - 1}] 1]
  set east_edge [lindex $regions $i 0]
  lappend channels [list $west_edge $east_edge]
  set middle [expr {($west_edge + $east_edge) / 2.0 - $pair / 2.0}]
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [um [expr {$middle - $core_llx}]] -number_of_straps 1
}

foreach row $m6_rows {
  lassign $row y net_name
  add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch [um $outline_die_h] \
    -offset [um [expr {$y - $core_lly}]] -number_of_straps 1 -nets $net_name
}

add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [um [expr {$m7_pitch / 2.0 - $m7_width}]] -offset [um [expr {$m7_pitch / 4.0}]]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [um [expr {$m8_pitch / 2.0 - $m8_width}]] -offset [um [expr {$m8_pitch / 4.0}]]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [um [expr {$m9_pitch / 2.0 - $m9_width}]] -offset [um [expr {$m9_pitch / 4.0}]]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Band M7 straps
# ----------------------------------------------------------------------------
# Over each partition's middle band the gap between two M7 straps of
# opposite rails is split in band_m7_split. The added straps end at the band,
# so the rest of the partition keeps its M7 tracks; pdngen then joins them to
# M6 and M8 as an existing grid.
proc layer_wires {net_name layer_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend found $wire
      }
    }
  }
  return $found
}

set m7_straps {}
foreach net_name {VDD VSS} {
  foreach wire [layer_wires $net_name M7] {
    lappend m7_straps [list [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] $net_name]
  }
}
set m7_straps [lsort -real -index 0 $m7_straps]
set m7_layer [$tech findLayer M7]
set band_m7 0
foreach {name x orientation} $outline_placements {
  set west_edge [expr {$x + $m7_width}]
  set east_edge [expr {$x + $outline_partition_w - $m7_width}]
  for {set i 1} {$i < [llength $m7_straps]} {incr i} {
    lassign [lindex $m7_straps [expr {$i - 1}]] x0 net0
    lassign [lindex $m7_straps $i] x1 net1
    if {$net0 eq $net1} {
      continue
    }
    set step [expr {($x1 - $x0) / $band_m7_split}]
    for {set j 1} {$j < $band_m7_split} {incr j} {
      set xs [expr {$x0 + $j * $step}]
      if {$xs < $west_edge || $xs > $east_edge} {
        continue
      }
      set net_name [expr {$j % 2 ? $net1 : $net0}]
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire $m7_layer [dbu [expr {$xs - $m7_width / 2.0}]] [dbu $band_lo] \
        [dbu [expr {$xs + $m7_width / 2.0}]] [dbu $band_hi] STRIPE
      incr band_m7
    }
  }
}

# ----------------------------------------------------------------------------
# Margin M3 straps
# ----------------------------------------------------------------------------
# Over each partition's column the margin rows get M3 straps, in pairs at
# the center's M5 pitch, from past the core's outer rail, which they must
# enclose, to near the partition. M3 keeps them clear of the symbol pins,
# which are M5 shapes on the die edge and on the partition's edge.
set m3_layer [$tech findLayer M3]
set margin_straps 0
foreach margin $margins outer {low high} {
  lassign $margin low high
  if {$outer eq "low"} {
    set low  [expr {$low - $margin_overhang}]
    set high [expr {$high - $margin_clearance}]
  } else {
    set low  [expr {$low + $margin_clearance}]
    set high [expr {$high + $margin_overhang}]
  }
  foreach {name x orientation} $outline_placements {
    set count [expr {int(floor(($outline_partition_w - 2.0 * $margin_clearance - $pair) / $m5_pitch)) + 1}]
    set first [expr {$x + ($outline_partition_w - ($count - 1) * $m5_pitch - $pair) / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
      set xs [expr {$first + $i * $m5_pitch}]
      foreach net_name {VDD VSS} offset [list 0.0 [expr {$m5_width + $m5_spacing}]] {
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_create $swire $m3_layer [dbu [expr {$xs + $offset}]] [dbu $low] \
          [dbu [expr {$xs + $offset + $m5_width}]] [dbu $high] STRIPE
        incr margin_straps
      }
    }
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name band
add_pdn_connect -grid band -layers {M2 M3}
add_pdn_connect -grid band -layers {M3 M6}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid band -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
pdngen
puts "pdn: $band_m7 M7 straps over the partitions' middle band, $margin_straps M3 straps in the margins"

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Every partition must meet M6 on both rails.
proc via_layers {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach {name x orientation} $outline_placements {
  set box [[$block findInst $name] getBBox]
  foreach net_name {VDD VSS} {
    set joined 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [via_layers $wire] ne {M5 M6}} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr joined
        }
      }
    }
    if {$joined == 0} {
      error "$name: no M5-M6 via on $net_name"
    }
    puts "pdn: $name $net_name joined by $joined M5-M6 vias"
  }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# A 50 um array centered on the die, three rows of bump_pitch, VDD where the
# row and column numbers add up to an even number. Each bump feeds the M9
# straps of its rail under its pad at bump_points points on each.
set columns [expr {int(floor(($outline_die_w - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {($outline_die_w - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($outline_die_h - ($bump_rows - 1) * $bump_pitch) / 2.0}]
if {$y0 < 0.0} {
  error "the die is too low for $bump_rows bump rows"
}
set m9 [dict create VDD [layer_wires VDD M9] VSS [layer_wires VSS M9]]
set bumps {}
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bx [expr {$x0 + $column * $bump_pitch}]
    set by [expr {$y0 + $row * $bump_pitch}]
    lappend bumps [list $net_name $bx $by]
    set fed 0
    foreach wire [dict get $m9 $net_name] {
      set sx [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      if {abs($sx - $bx) > $bump_pad / 2.0} {
        continue
      }
      # A pad of the outer rows may overhang the die: its points stay on the strap.
      set lo [expr {max($by - $bump_pad / 2.0, [to_um [$wire yMin]])}]
      set hi [expr {min($by + $bump_pad / 2.0, [to_um [$wire yMax]])}]
      if {$hi <= $lo} {
        continue
      }
      for {set k 0} {$k < $bump_points} {incr k} {
        set sy [expr {$lo + ($k + 0.5) * ($hi - $lo) / $bump_points}]
        dict lappend sources $net_name [list $sx $sy]
      }
      incr fed
    }
    if {$fed == 0} {
      error "bump at ([um $bx], [um $by]) has no $net_name strap under it"
    }
  }
}

set toml [open $build_dir/bumps.toml w]
puts $toml "# bumps.toml : written by flow/slioch_cpr/pdn.tcl"
puts $toml "# $columns x $bump_rows bumps at $bump_pitch um, pads of $bump_pad um, feed points on M9"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] {
    format {["M9", %.3f, %.3f]} {*}$point
  }]
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

set table [open $build_dir/bumps.rpt w]
puts $table "# bumps.rpt : written by flow/slioch_cpr/pdn.tcl"
puts $table [format "%-4s %9s %9s" net x_um y_um]
foreach bump $bumps {
  puts $table [format "%-4s %9.3f %9.3f" {*}$bump]
}
close $table
puts "pdn: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

# ----------------------------------------------------------------------------
# Channel tracks
# ----------------------------------------------------------------------------
# Over the partitions the top's wires cross east and west on M6 only. For
# each channel the nets with ends on both sides are counted against the M6
# tracks of the partition height that the straps leave free. Unplaced cells
# count at the middle of the center.
set m6_layer   [$tech findLayer M6]
set m6_pitch   [to_um [$m6_layer getPitchY]]
set m6_half    [to_um [expr {[$m6_layer getWidth] / 2}]]
set m6_space   [to_um [$m6_layer getSpacing]]
set m6_offset  0.016
set row_lo     $outline_partition_y
set row_hi     [expr {$outline_partition_y + $outline_partition_h}]
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [layer_wires $net_name M6] {
    lappend straps [list [to_um [$wire yMin]] [to_um [$wire yMax]]]
  }
}
set straps [lsort -unique $straps]
set tracks 0
set free   0
for {set y [expr {$m6_offset + ceil(($row_lo - $m6_offset) / $m6_pitch) * $m6_pitch}]} {$y <= $row_hi} {set y [expr {$y + $m6_pitch}]} {
  incr tracks
  set blocked 0
  foreach strap $straps {
    lassign $strap lo hi
    if {$y + $m6_half + $m6_space > $lo && $y - $m6_half - $m6_space < $hi} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    incr free
  }
}

set center_middle [expr {($outline_center_x1 + $outline_center_x2) / 2.0}]
set net_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$inst isPlaced]} {
      lappend xs [to_um [lindex [$inst getLocation] 0]]
    } else {
      lappend xs $center_middle
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] > 1} {
    lappend net_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set report [open $build_dir/channel_tracks.rpt w]
puts $report "# channel_tracks.rpt : written by flow/slioch_cpr/pdn.tcl"
puts $report [format "# M6 tracks over the partition height: %d, free of straps: %d" $tracks $free]
puts $report [format "%-9s %9s %9s %7s %7s %7s" channel west_um east_um nets free use_pct]
set index 0
foreach channel $channels {
  lassign $channel west_edge east_edge
  set middle [expr {($west_edge + $east_edge) / 2.0}]
  set crossing 0
  foreach span $net_spans {
    if {[lindex $span 0] < $middle && [lindex $span 1] > $middle} {
      incr crossing
    }
  }
  set line [format "%-9s %9.3f %9.3f %7d %7d %7.1f" channel$index $west_edge $east_edge $crossing $free \
    [expr {100.0 * $crossing / $free}]]
  puts $report $line
  puts "pdn: $line"
  incr index
}
close $report

save_stage $build_dir/pdn
