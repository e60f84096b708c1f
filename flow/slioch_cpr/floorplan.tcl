# ============================================================================
# floorplan.tcl : strip outline of the top level
# ============================================================================

source flow/common/platform.tcl
source flow/common/strip.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

read_physical_views
read_lef $partition_lef
read_timing_views
if {[file exists $partition_lib]} {
  read_liberty $partition_lib
}
read_verilog $netlist
link_design $design
apply_cell_restrictions

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up   {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc um {value} { return [format %.3f $value] }

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $partition} {
    lappend partitions [$inst getName]
  }
}
set expected [concat $west_partitions $east_partitions]
if {[lsort $partitions] ne [lsort $expected]} {
  error "partitions found: $partitions, expected $expected"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_w [expr {double([$partition_master getWidth]) / $dbu}]
set part_h [expr {double([$partition_master getHeight]) / $dbu}]
set part_area [expr {$part_w * $part_h}]

set netlist_sizes [netlist_area]
set center_cells  [dict get $netlist_sizes cell_area]
set center_area   [expr {$center_cells / $strip_utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The partition outline (w x H) comes from the partition's abstract, and the
# center holds the top's own cells, every flop counted as SDFHx1, at 52%
# (C = cells / 0.52). With n = 8 partitions, n channels g between the nine
# regions and end gaps e = 5 um on every side, the strip is
#   height  D = H + 2 e
#   width   5 D = n w + C / H + n g + 2 e
# so g = (5 D - n w - C / H - 2 e) / n. A channel wider than 10 um is held
# two grid steps under it, which the snapping below may take up, and the
# center is widened, below 52%; one narrower than the partition halos
# leaves no room, and the partition outline must grow.
# The height is rounded up to whole rows, and the width is five times it,
# which is then a whole number of sites. Every partition lies on the M4 and
# M5 track pitch, the MY ones measured from their mirrored edge, so that
# their pins are on the top's tracks.
set n        $strip_partitions
set e        $strip_end_gap
set rows     [expr {int(ceil(($part_h + 2.0 * $e) / $row_height - 1e-9))}]
set die_h    [expr {$rows * $row_height}]
set die_w    [expr {$strip_aspect * $die_h}]
set center_w [expr {$center_area / $part_h}]
set channel  [expr {($die_w - $n * $part_w - $center_w - 2.0 * $e) / $n}]
set channel_limit [expr {$strip_channel - 2.0 * $macro_grid}]
if {$channel > $channel_limit} {
  set channel  $channel_limit
  set center_w [expr {$die_w - $n * $part_w - $n * $channel - 2.0 * $e}]
}
# A drop-in grade keeps the channel of the grade that it replaces, and the
# center takes what is left, whatever its own cells' area.
if {$fixed_channel ne ""} {
  set channel  $fixed_channel
  set center_w [expr {$die_w - $n * $part_w - $n * $channel - 2.0 * $e}]
  puts [format "outline: channel fixed at %.3f um for a drop-in grade" $channel]
}
if {$channel < $channel_min} {
  error [format "channel %.3f um is below %.3f um: the partitions are too wide for a 5:1 strip" \
    $channel $channel_min]
}

set part_y [snap_down [expr {($die_h - $part_h) / 2.0}] $macro_grid]
set step   [expr {$part_w + $channel}]
set placements {}
set origins [dict create]
set index 0
foreach name $west_partitions {
  set x [expr {round(($e + $index * $step) / $macro_grid) * $macro_grid}]
  lappend placements $name $x $west_orientation
  dict set origins $name $x
  incr index
}
set index 0
foreach name [lreverse $east_partitions] {
  set edge [expr {$die_w - $e - $index * $step}]
  set edge [expr {round(($edge - $macro_grid / 2.0) / $macro_grid) * $macro_grid + $macro_grid / 2.0}]
  lappend placements $name [expr {$edge - $part_w}] $east_orientation
  dict set origins $name [expr {$edge - $part_w}]
  incr index
}
set center_x1 [expr {[dict get $origins [lindex $west_partitions end]] + $part_w + $channel}]
set center_x2 [expr {[dict get $origins [lindex $east_partitions 0]] - $channel}]

# The core stands one row and two sites inside the die, so that the rails
# and straps at its edge stay inside the die.
set core_x [expr {2 * $site_width}]
set core_y $row_height
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $core_x] [um $core_y] [um [expr {$die_w - $core_x}]] [um [expr {$die_h - $core_y}]]]
source $tracks_tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set center_util [expr {$center_cells / (($center_x2 - $center_x1) * $part_h)}]
set record [open $build_dir/outline.tcl w]
puts $record "# outline.tcl : written by flow/slioch_cpr/floorplan.tcl"
foreach {name value} [list \
    outline_partition_w  [um $part_w] \
    outline_partition_h  [um $part_h] \
    outline_partition_y  [um $part_y] \
    outline_center_cells [format %.1f $center_cells] \
    outline_center_area  [format %.1f $center_area] \
    outline_center_x1    [um $center_x1] \
    outline_center_x2    [um $center_x2] \
    outline_center_util  [format %.4f $center_util] \
    outline_channel      [um $channel] \
    outline_die_w        [um $die_w] \
    outline_die_h        [um $die_h] \
    outline_rows         $rows \
    outline_instances    [dict get $netlist_sizes instances] \
    outline_flops        [dict get $netlist_sizes flops]] {
  puts $record [format "set %-22s %s" $name $value]
}
puts $record [format "set %-22s {%s}" outline_placements [lmap value $placements {
  expr {[string is double $value] ? [um $value] : $value}
}]]
close $record

puts [format "outline: partition %s x %s um (%.1f um2), %d of them" [um $part_w] [um $part_h] $part_area $n]
puts [format "outline: center cells %.1f um2 in %d instances (%d flops as SDFHx1), %.1f um2 at %.0f%%" \
  $center_cells [dict get $netlist_sizes instances] [dict get $netlist_sizes flops] \
  $center_area [expr {100 * $strip_utilization}]]
puts [format "outline: die %s x %s um (%d row heights), aspect %.4f" [um $die_w] [um $die_h] $rows [expr {$die_w / $die_h}]]
puts [format "outline: channels %s um, center %s to %s um (%s um wide, %.1f%% full)" \
  [um $channel] [um $center_x1] [um $center_x2] [um [expr {$center_x2 - $center_x1}]] [expr {100 * $center_util}]]
foreach {name x orientation} $placements {
  puts [format "outline: %-6s at (%s, %s) %s" $name [um $x] [um $part_y] $orientation]
}

save_stage $build_dir/floorplan
