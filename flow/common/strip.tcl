# ============================================================================
# strip.tcl : strip equation of the partitions and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
set strip_aspect       5.0
set strip_partitions   8
set strip_channel      10.0
set strip_end_gap      5.0
set strip_utilization  0.52

# Every flop counts as SDFHx1, because the scan swap follows the floorplan.
set strip_scan_flop_area 0.3645

# ----------------------------------------------------------------------------
# Region height
# ----------------------------------------------------------------------------
# With n partitions of area A, a center of area C, n channels g and two end
# gaps e, the die is W = (n A + C)/H + n g + 2 e wide and H + 2 e high, and
# W = aspect (H + 2 e) gives
#   aspect H^2 + (2 e aspect - n g - 2 e) H - (n A + C) = 0.
proc strip_height {partition_area center_area} {
  set n      $::strip_partitions
  set aspect $::strip_aspect
  set g      $::strip_channel
  set e      $::strip_end_gap
  set b [expr {2.0 * $e * $aspect - $n * $g - 2.0 * $e}]
  set c [expr {-($n * $partition_area + $center_area)}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
}

proc strip_die_width {partition_area center_area height} {
  set n $::strip_partitions
  return [expr {($n * $partition_area + $center_area) / $height \
                + $n * $::strip_channel + 2.0 * $::strip_end_gap}]
}

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
# Sums the linked block: standard cells with every plain flop counted as a
# scan flop, and block macros apart. Returns a dict.
proc netlist_area {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set flops 0
  set instances 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      incr macro_count
      continue
    }
    incr instances
    if {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      set area $::strip_scan_flop_area
      incr flops
    }
    set cells [expr {$cells + $area}]
  }
  return [dict create cell_area $cells macro_area $macros flops $flops \
            instances $instances macros $macro_count]
}

# Reads one figure of a synthesis statistics file (lines of name and value)
proc read_synth_stat {path name} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $name} {
      return [lindex $line 1]
    }
  }
  error "$path has no $name"
}
