# ============================================================================
# clock_balance.tcl : clock arrival of the top and its partitions
# ============================================================================

# Clock tree path of the partition's timing view at clk for a rising edge
# of the given slew, {min max} in ps. The view tables it by input slew.
proc partition_insertion {lib_path slew} {
  set stream [open $lib_path r]
  set text [read $stream]
  close $stream
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0} {
      error "$lib_path has no ${kind}_clock_tree_path"
    }
    set arc [string range $text $at end]
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $arc -> template values]} {
      error "$lib_path: no rising values under ${kind}_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
      lappend found [lindex $values 0]
      continue
    }
    set head [string first "lu_table_template($template)" $text]
    if {$head < 0 || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $head end] -> index]} {
      error "$lib_path: no index of $template"
    }
    lappend found [interpolate [split [string map {" " ""} $index] ,] $values $slew]
  }
  return $found
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Middle of the clock tree path at the slew of the partitions' clk pins
proc partition_insertion_mid {} {
  set slews {}
  foreach name [concat $::west_partitions $::east_partitions] {
    lappend slews [get_property [get_pins $name/clk] slew_max]
  }
  set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  lassign [partition_insertion $::partition_lib $slew] low high
  puts [format "clock: partition clock tree path %.1f to %.1f ps at %.1f ps of slew" $low $high $slew]
  return [expr {($low + $high) / 2.0}]
}

# Rising clk arrival at a pin, midway between early and late, in ps; the
# session holds one corner.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival of the top's own clk registers; the constraints' helper leaves
# the partitions out.
proc top_register_mean {clock} {
  return [mean_clock_arrival $clock]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# The nets that each insertion splits are kept in balance_touched, and the
# new cells in balance_cells, so that a routed design can have them placed
# and routed again alone.
set ::balance_count 0
set ::balance_touched {}
set ::balance_cells {}

proc delay_clock_pin {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    lappend ::balance_touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
    incr ::balance_count
    set name clock_balance_$::balance_count
    lappend ::balance_cells [get_full_name [insert_buffer -buffer_cell $::balance_buffer \
      -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net]]
    lappend ::balance_touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
}

# Legalizes the new cells alone: every other cell is locked meanwhile, so
# that no routed cell moves off its wires.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::balance_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::balance_cells {}
}

# Takes the wires off the touched nets, for the router to route them again
proc unroute_touched_nets {} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::balance_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::balance_touched {}
}

# Puts buffers ahead of the part of the tree that reaches the top's
# registers and none of the partitions, at the highest net where the two
# part.
proc delay_register_tree {clock count} {
  set net [get_nets -of_objects [get_ports $clock]]
  while {1} {
    set toward_partitions {}
    set elsewhere {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[reaches_partition $load]} {
        lappend toward_partitions $load
      } else {
        lappend elsewhere $load
      }
    }
    if {[llength $elsewhere] > 0 || [llength $toward_partitions] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $toward_partitions 0]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  if {[llength $elsewhere] == 0} {
    error "the $clock tree has no branch that reaches only the top's registers"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend ::balance_touched [get_full_name $net]
    incr ::balance_count
    set name clock_balance_$::balance_count
    set buffer [insert_buffer -buffer_cell $::balance_buffer -load_pins $elsewhere \
      -buffer_name $name -net_name ${name}_net]
    lappend ::balance_cells [get_full_name $buffer]
    set elsewhere [get_pins -of_objects $buffer -filter "direction == input"]
    set net [get_nets -of_objects $elsewhere]
    lappend ::balance_touched [get_full_name $net]
  }
}

proc reaches_partition {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::partition} {
    return 1
  }
  if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
    return 0
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $outputs]
  if {$net eq ""} {
    return 0
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[reaches_partition $load]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Moves every partition's registers to within balance_tolerance of the top's
# mean arrival: an early partition gets buffers ahead of its clk pin, and
# late partitions get them ahead of the top's register tree, since the tree
# can be slowed but not sped up. A round puts as many buffers as the last
# round's gain per buffer calls for, and the refresh script updates the
# parasitics after each.
proc balance_partitions {refresh} {
  set step $::balance_step
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    lassign [partition_offsets [partition_insertion_mid]] top_mean offsets
    set late  [tcl::mathfunc::max {*}[dict values $offsets]]
    set early [tcl::mathfunc::min {*}[dict values $offsets]]
    puts [format "clock: round %d, top mean %.1f ps, partitions %+.1f to %+.1f ps from it" \
      $round $top_mean $early $late]
    if {[info exists last_late] && abs($last_late - $late) / $last_count > 1.0} {
      set step [expr {abs($last_late - $late) / $last_count}]
    }
    if {abs($late) <= $::balance_tolerance && abs($early) <= $::balance_tolerance} {
      return
    }
    if {$late > $::balance_tolerance} {
      set last_count [expr {max(1, int(($late + $early) / 2.0 / $step))}]
      delay_register_tree clk $last_count
    } else {
      set last_count 1
      dict for {name offset} $offsets {
        if {$offset < -$::balance_tolerance} {
          set last_count [expr {max(1, int(-$offset / $step))}]
          delay_clock_pin $name/clk $last_count
        }
      }
    }
    set last_late $late
    uplevel #0 $refresh
  }
  error [format "partitions stay %+.1f to %+.1f ps from the top's mean arrival" $early $late]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Offsets of the partitions' registers from the top's mean arrival, in ps
proc partition_offsets {insertion_mid} {
  set top_mean [top_register_mean clk]
  set offsets {}
  foreach name [concat $::west_partitions $::east_partitions] {
    dict set offsets $name [expr {[pin_arrival $name/clk] + $insertion_mid - $top_mean}]
  }
  return [list $top_mean $offsets]
}

proc report_clock_balance {insertion_mid} {
  lassign [partition_offsets $insertion_mid] top_mean offsets
  puts [format "clock %s: top mean %.1f ps, partition insertion %.1f ps, partitions from the mean: %s" \
    $::corner $top_mean $insertion_mid [join [lmap value [dict values $offsets] {format %+.1f $value}] " "]]
}
