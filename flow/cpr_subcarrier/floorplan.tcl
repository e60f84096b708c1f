# ============================================================================
# floorplan.tcl : outline, SRAMs, keep-outs and taps of the partition
# ============================================================================

source flow/common/platform.tcl
source flow/common/strip.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

load_views
read_verilog $build_dir/synth.v
link_design $design
apply_cell_restrictions

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up   {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc um {value} { return [format %.3f $value] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, with every flop counted as SDFHx1,
# and the two SRAMs at 52%:
#   Ac = (cells + macros) / 0.52
# The center region of the top holds its own cells at 52% (C). The partition
# height H solves the strip equation of strip.tcl with the partition's die
# area A = (Ac / (H - 2 m) + 2 m) H, m being the core margin, so it is found
# by iteration. Rows and sites then round H and the width to the grid:
# H = 0.27 n + 2 m and W = 0.054 k + 2 m. The row count n is rounded down and
# the site count k up, so the utilization never exceeds 52% and the strip
# comes out a little wider than 5:1, which the top takes up with channels
# narrower than 10 um (never wider).
#
# Synthesis at N_ANGLES = 16 gave:
#   partition  13,691 cells, 3,226 flops    2,271.3 + 468.2 um2   Ac = 5,268.3 um2
#   center      8,012 cells, 3,140 flops    1,603.4 um2           C  = 3,083.4 um2
#   H solved   100.58 um, 368 rows          H = 100.440 um
#   width      982 sites                    W =  54.108 um
#   strip      553.56 x 110.44 um at 10 um channels, 5:1 at 9.83 um channels

set netlist [netlist_area]
set cell_area  [dict get $netlist cell_area]
set macro_area [dict get $netlist macro_area]
set core_area  [expr {($cell_area + $macro_area) / $strip_utilization}]

# Center cells come from the top's synthesis once it has run.
set center_cell_area $center_cell_area_estimate
set center_source    "estimate"
set center_stats     $top_build_dir/synth_stats.txt
if {[file exists $center_stats]} {
  set center_cell_area [read_synth_stat $center_stats cell_area_um2]
  set center_source    $center_stats
}
set center_area [expr {$center_cell_area / $strip_utilization}]

set margin    $core_margin
set die_area  $core_area
for {set step 0} {$step < 20} {incr step} {
  set height   [strip_height $die_area $center_area]
  set die_area [expr {($core_area / ($height - 2.0 * $margin) + 2.0 * $margin) * $height}]
}

set rows   [expr {int(floor(($height - 2.0 * $margin) / $row_height + 1e-9))}]
set core_h [expr {$rows * $row_height}]
set sites  [expr {int(ceil($core_area / $core_h / $site_width))}]

# A drop-in grade takes the fixed outline instead, row and site counts
# included.
if {[llength $fixed_die] == 2} {
  set rows   [expr {int(round(([lindex $fixed_die 1] - 2.0 * $margin) / $row_height))}]
  set core_h [expr {$rows * $row_height}]
  set sites  [expr {int(round(([lindex $fixed_die 0] - 2.0 * $margin) / $site_width))}]
  puts [format "outline: fixed at %s x %s um for a drop-in grade" {*}$fixed_die]
}
set core_w [expr {$sites * $site_width}]
set die_w  [expr {$core_w + 2.0 * $margin}]
set die_h  [expr {$core_h + 2.0 * $margin}]
set strip_w [strip_die_width [expr {$die_w * $die_h}] $center_area $die_h]
set strip_h [expr {$die_h + 2.0 * $strip_end_gap}]
set channel [expr {$strip_channel - ($strip_w - $strip_aspect * $strip_h) / $strip_partitions}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_w - $margin}]] [um [expr {$die_h - $margin}]]]
source $tracks_tcl

set core      [$block getCoreArea]
set core_llx  [expr {double([$core xMin]) / $dbu}]
set core_lly  [expr {double([$core yMin]) / $dbu}]
set core_urx  [expr {double([$core xMax]) / $dbu}]
set core_ury  [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::sram_master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set sram_a [find_sram $sram_a_pattern]
set sram_b [find_sram $sram_b_pattern]
set sram_w [expr {double([[$sram_a getMaster] getWidth]) / $dbu}]
set sram_h [expr {double([[$sram_a getMaster] getHeight]) / $dbu}]

# Flush with the west core edge, so that no short row is left beside them,
# and on the M4 track pitch, so that their pins lie on tracks.
set sram_x   [snap_up $core_llx $macro_grid]
set sram_a_y [snap_down [expr {$core_ury - $sram_h}] $macro_grid]
set sram_b_y [snap_up $core_lly $macro_grid]

place_macro -macro_name [$sram_a getName] -location [list [um $sram_x] [um $sram_a_y]] \
  -orientation $sram_orientation -exact
place_macro -macro_name [$sram_b getName] -location [list [um $sram_x] [um $sram_b_y]] \
  -orientation $sram_orientation -exact

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The halo is cut out of the rows by tapcell and closed by a placement
# blockage, which global placement also keeps to. Beyond it and the row end
# caps, a channel of half density along the pin edge leaves room for the
# hold buffers of the macro inputs.
set tap_w      [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set sram_right [expr {$sram_x + $sram_w}]
set channel_x1 [snap_up [expr {$sram_right + $macro_halo_x + $tap_w}] $site_width]
set channel_x2 [expr {$channel_x1 + $macro_channel_width}]
foreach y [list $sram_a_y $sram_b_y] {
  set y1 [expr {max($core_lly, $y - $macro_halo_y)}]
  set y2 [expr {min($core_ury, $y + $sram_h + $macro_halo_y)}]
  set x1 [expr {max($core_llx, $sram_x - $macro_halo_x)}]
  create_blockage -region [list [um $x1] [um $y1] [um [expr {$sram_right + $macro_halo_x}]] [um $y2]]
  create_blockage -region [list [um $channel_x1] [um $y1] [um $channel_x2] [um $y2]] \
    -max_density $macro_channel_density
}

# ----------------------------------------------------------------------------
# Angle band
# ----------------------------------------------------------------------------
# The angle units take the middle band between the SRAM keep-outs by their
# connections alone. No region holds them there: a region keeps every other
# cell out of the band as well, which drives the distance port registers and
# the phase delay line away from their pins and crowds the band.
set band_lo [expr {$sram_b_y + $sram_h + $macro_halo_y}]
set band_hi [expr {$sram_a_y - $macro_halo_y}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr taps
  }
}
set core_box  [expr {$core_w * $core_h}]
set sized     [expr {($cell_area + $macro_area) / $core_box}]
set with_taps [expr {($cell_area + $macro_area + $tap_area) / $core_box}]

set record [open $build_dir/outline.tcl w]
puts $record "# outline.tcl : written by flow/cpr_subcarrier/floorplan.tcl"
foreach {name value} [list \
    outline_instances   [dict get $netlist instances] \
    outline_flops       [dict get $netlist flops] \
    outline_cell_area   [format %.1f $cell_area] \
    outline_macro_area  [format %.1f $macro_area] \
    outline_core_area   [format %.1f $core_area] \
    outline_center_cell_area [format %.1f $center_cell_area] \
    outline_center_area [format %.1f $center_area] \
    outline_height_solved [format %.3f $height] \
    outline_die_w       [um $die_w] \
    outline_die_h       [um $die_h] \
    outline_core_w      [um $core_w] \
    outline_core_h      [um $core_h] \
    outline_rows        $rows \
    outline_sites       $sites \
    outline_utilization [format %.4f $sized] \
    outline_taps        $taps \
    outline_utilization_taps [format %.4f $with_taps] \
    outline_strip_w     [format %.2f $strip_w] \
    outline_strip_h     [format %.2f $strip_h] \
    outline_channel     [format %.3f $channel] \
    outline_band_lo     [um $band_lo] \
    outline_band_hi     [um $band_hi]] {
  puts $record [format "set %-26s %s" $name $value]
}
puts $record [format "set %-26s {%s}" outline_center_source $center_source]
close $record

puts "outline: instances [dict get $netlist instances], flops [dict get $netlist flops]"
puts [format "outline: cells %.1f um2 (flops as SDFHx1), macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $strip_utilization}]]
puts [format "outline: center cells %.1f um2 (%s), center %.1f um2" $center_cell_area $center_source $center_area]
puts [format "outline: H solved %.3f um, die %s x %s um, core %s x %s um (%d rows, %d sites)" \
  $height [um $die_w] [um $die_h] [um $core_w] [um $core_h] $rows $sites]
puts [format "outline: strip %.2f x %.2f um with %.0f um channels, aspect %.3f; 5:1 needs %.3f um channels" \
  $strip_w $strip_h $strip_channel [expr {$strip_w / $strip_h}] $channel]
puts [format "outline: utilization %.2f%% sized, %.2f%% with %d taps" [expr {100 * $sized}] [expr {100 * $with_taps}] $taps]
puts [format "outline: SRAM A %s at (%s, %s), SRAM B %s at (%s, %s), %s" \
  [$sram_a getName] [um $sram_x] [um $sram_a_y] [$sram_b getName] [um $sram_x] [um $sram_b_y] $sram_orientation]
puts [format "outline: angle band %s to %s um" [um $band_lo] [um $band_hi]]

# A fixed outline holds the utilization that its own netlist gives, under
# the target; only a solved outline must meet it.
if {[llength $fixed_die] == 2} {
  if {$sized > $strip_utilization + $utilization_tolerance} {
    error [format "sized utilization %.2f%% is over the target in the fixed outline" [expr {100 * $sized}]]
  }
} elseif {abs($sized - $strip_utilization) > $utilization_tolerance} {
  error [format "sized utilization %.2f%% is off the target" [expr {100 * $sized}]]
}

save_stage $build_dir/floorplan
