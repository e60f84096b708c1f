# ============================================================================
# flow_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads an SDC with every object query counted: each pattern of a query
# without -quiet that finds nothing is returned as a fault.
proc read_sdc_counted {path} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {[lsearch -exact $args -quiet] < 0} {
        check_patterns QUERY $args
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
  return $::sdc_unmatched
}

proc check_patterns {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {$word eq "-of_objects"} {
      return
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns [concat $patterns $word]
    }
  }
  foreach pattern $patterns {
    if {[llength [::plain_$query -quiet {*}$options $pattern]] == 0} {
      lappend ::sdc_unmatched "$query $pattern"
    }
  }
}

# Endpoints that no constraint reaches, from check_setup's own list
proc unconstrained_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set stream [open $report r]
  set endpoints {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      lappend endpoints $endpoint
    }
  }
  close $stream
  return $endpoints
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every block is fixed, inside the core, on the manufacturing grid and clear
# of every other block.
proc macro_faults {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a net of its kind, and each
# supply net is one connected grid. Before legal placement the cells are not
# on the rails yet, so only the grid itself is checked (legal 0).
proc supply_faults {legal} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        lappend faults "[$net getName] grid: $message"
      }
    }
  }
  return $faults
}
