# ============================================================================
# pins.tcl : signal pins of the partition by side and data flow
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/scan_swap.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f $value] }

set die      [$block getDieArea]
set die_w    [expr {double([$die xMax]) / $dbu}]
set die_h    [expr {double([$die yMax]) / $dbu}]
set core     [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_h   [expr {$core_ury - $core_lly}]

# The middle band lies between the SRAM keep-outs.
set band_lo $core_lly
set band_hi $core_ury
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[string match $sram_a_pattern [$inst getName]]} {
    set band_hi [expr {double([$box yMin]) / $dbu - $macro_halo_y}]
  } elseif {[string match $sram_b_pattern [$inst getName]]} {
    set band_lo [expr {double([$box yMax]) / $dbu + $macro_halo_y}]
  }
}

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------
proc bit_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
    regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    return [expr {$index_a - $index_b}]
  }}} $names]
}

# Ports whose name, less any bit index, matches one of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend names $name
        break
      }
    }
  }
  return [bit_order $names]
}

set north  [ports_matching $north_pins]
set south  [ports_matching $south_pins]
set placed [concat $north $south]

# Inner edge, north to south: the controls and BIST inputs beside SRAM A,
# the distances over the angle band with the clock at the middle of the
# edge, and the phase beside the phase delay line and SRAM B.
set east_upper [ports_matching {cfg_enable cfg_deskew rst_n bist_active bist_write bist_read bist_addr bist_data bist_compare bist_expect}]
lappend east_upper bist_fail\[0\]
set east_middle [ports_matching {dist_valid dist}]
set east_middle [linsert $east_middle [expr {[llength $east_middle] / 2}] clk]
set east_lower [concat bist_fail\[1\] [ports_matching {phase_valid phase test_mode scan_en}]]
set scan_ports {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend scan_ports scan_in\[$k\] scan_out\[$k\]
}
set placed [concat $placed $east_upper $east_middle $east_lower $scan_ports]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------
# Each bit is spread over the whole width, in bit order from west to east.
proc place_row {names layer y x_from x_to} {
  set count [llength $names]
  set pitch [expr {($x_to - $x_from) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -force_to_die_boundary
    incr index
  }
}

place_row $north $pin_layer_ns $die_h $core_llx $core_urx
place_row $south $pin_layer_ns 0.0    $core_llx $core_urx

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
proc spread {names y_top y_bottom} {
  set count [llength $names]
  set pitch [expr {($y_top - $y_bottom) / $count}]
  set wanted {}
  set index 0
  foreach name $names {
    lappend wanted [list $name [expr {$y_top - ($index + 0.5) * $pitch}]]
    incr index
  }
  return $wanted
}

set wanted [concat \
  [spread $east_upper  $core_ury $band_hi] \
  [spread $east_middle $band_hi  $band_lo] \
  [spread $east_lower  $band_lo  $core_lly]]

# Each chain's pins sit at the middle of its band, chain 0 to the north.
for {set k 0} {$k < $scan_chains} {incr k} {
  set y [expr {$core_ury - ($k + 0.5) * $core_h / $scan_chains}]
  lappend wanted [list scan_in\[$k\] [expr {$y + 0.2}]] [list scan_out\[$k\] [expr {$y - 0.2}]]
}

# Four M4 tracks at least between neighbours
set least_gap 0.192
set last_y [expr {$core_ury + $least_gap}]
foreach item [lsort -real -decreasing -index 1 $wanted] {
  lassign $item name y
  set y [expr {min($y, $last_y - $least_gap)}]
  place_pin -pin_name $name -layer $pin_layer_ew -location [list [um $die_w] [um $y]] -force_to_die_boundary
  set last_y $y
}
if {$last_y < $core_lly} {
  error "east pins run below the core"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach {side names} [list north $north south $south east [concat $east_upper $east_middle $east_lower $scan_ports]] {
  puts "pins: $side [llength $names]"
}

save_stage $build_dir/pins
