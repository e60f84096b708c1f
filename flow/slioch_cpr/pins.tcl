# ============================================================================
# pins.tcl : top-level pins by side and data flow
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/macro_place.odb
source $build_dir/outline.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f $value] }

set die_h $outline_die_h
set pin_depth 0.384

# Partition pin that a port's net reaches directly
proc partition_iterm {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  error "$port_name does not reach a partition pin directly"
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Symbols in and out
# ----------------------------------------------------------------------------
# Each rx pin stands on the north edge straight above the partition pin that
# it feeds, and each tx pin on the south edge straight below the one that
# drives it, so that every subcarrier's bits lie over its own column.
set placed 0
foreach {pattern edge_y} [list rx_* [expr {$die_h - $pin_depth / 2.0}] tx_* [expr {$pin_depth / 2.0}]] {
  foreach port [ports_matching $pattern] {
    set box [[partition_iterm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $pin_layer_ns -location [list [um $x] [um $edge_y]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr placed
  }
}
puts "pins: $placed symbol pins over their partition pins"

# ----------------------------------------------------------------------------
# Clock, reset and the west edge
# ----------------------------------------------------------------------------
set west {}
foreach pattern $west_pins {
  set west [concat $west [ports_matching $pattern]]
}
if {$fixed_pin_table ne ""} {
  source $fixed_pin_table
  puts "pins: west-edge and center pins from $fixed_pin_table"
} else {
  set_io_pin_constraint -pin_names $north_center_pins \
    -region top:[um $outline_center_x1]-[um $outline_center_x2]
  set_io_pin_constraint -pin_names $west -region left:*
  place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    puts "pins: [$bterm getName] is not placed"
  }
}
if {$unplaced > 0} {
  error "$unplaced ports without a pin"
}
puts "pins: [llength $west] on the west edge, $north_center_pins over the center"

save_stage $build_dir/pins
