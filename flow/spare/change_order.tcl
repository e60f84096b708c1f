# ============================================================================
# change_order.tcl : spare islands and revision patch on a routed level
# ============================================================================

source flow/common/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/common/change_order.tcl
thread_setting

set out_dir     $::env(SPARE_DIR)
set start_db    $::env(SPARE_START)
set island_file $::env(SPARE_ISLANDS)

if {$level eq "slioch_cpr"} {
  source flow/slioch_cpr/clock_balance.tcl
  open_top_stage $start_db
  set top_layer $max_signal_layer
} else {
  open_stage $start_db
  set top_layer $max_routing_layer
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Fill out, routing state in
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_signal_layer-$top_layer
set_global_routing_layer_adjustment $min_signal_layer-$top_layer $routing_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Revision patch
# ----------------------------------------------------------------------------
# The top's patch copies the cones of the read-data and IDCODE registers,
# with the kept tie pairs, from the new netlist.
set new_insts {}
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
  source $::env(SPARE_PATCH)
  if {[llength $eco_new_registers]} {
    error "change order: the patch adds registers, which this change order does not place"
  }
  set new_insts [apply_patch $eco_cells $eco_connections $eco_dead_cells]
  place_by_neighbours $new_insts

  # Each copied tie cell takes its own name again, and its twin of the other
  # value stands beside it with its output open, so that a later change
  # moves the bit's net from one to the other in metal.
  set twins {}
  foreach inst $new_insts {
    if {![regexp {^eco(.*_tie[0-9]+)_(high|low)$} [$inst getName] -> pair side]} {
      continue
    }
    $inst rename ${pair}_$side
    lassign [dict get {high {low TIELOx1_ASAP7_75t_R} low {high TIEHIx1_ASAP7_75t_R}} $side] other master_name
    set twin [odb::dbInst_create $block [master_of $master_name] ${pair}_$other]
    lassign [$inst getLocation] x y
    $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $twin setPlacementStatus PLACED
    lappend twins $twin
  }
  puts "change order: [llength $twins] tie pairs kept"
  set new_insts [concat $new_insts $twins]
  set center [$block findGroup center]
  foreach inst $new_insts {
    $center addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Each island's inputs hold at its own tie pair: the NAND2 inputs at the
# TIEHI and every other input, the flops' clock included, at the TIELO, so
# that a spare draws leakage only and adds no clock sink.
source $island_file
set island_cells {
  dff0  SDFHx1_ASAP7_75t_R   0     0
  dff1  SDFHx1_ASAP7_75t_R   1.35  0
  tiehi TIEHIx1_ASAP7_75t_R  2.70  0
  tielo TIELOx1_ASAP7_75t_R  2.862 0
  inv0  INVx2_ASAP7_75t_R    0     0.27
  inv1  INVx2_ASAP7_75t_R    0.216 0.27
  nand0 NAND2x1_ASAP7_75t_R  0.432 0.27
  nand1 NAND2x1_ASAP7_75t_R  0.756 0.27
  nor0  NOR2x1_ASAP7_75t_R   1.08  0.27
  nor1  NOR2x1_ASAP7_75t_R   1.404 0.27
  buf4  BUFx4_ASAP7_75t_R    1.728 0.27
  aoi22 AOI22x1_ASAP7_75t_R  0     0.54
  oai21 OAI21x1_ASAP7_75t_R  0.54  0.54
  xor2  XOR2x1_ASAP7_75t_R   0.972 0.54
}
set spare_insts {}
set spare_nets {}
foreach island $spare_islands {
  lassign $island name x y unit region
  set prefix spare[string range $name 6 end]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  lappend spare_nets ${prefix}_high ${prefix}_low
  set members {}
  foreach {role master_name dx dy} $island_cells {
    set inst [odb::dbInst_create $block [master_of $master_name] ${prefix}_$role]
    $inst setLocation [expr {round(($x - 1.5 + $dx) * $dbu)}] [expr {round(($y - 0.4 + $dy) * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend members $inst
  }
  foreach inst $members {
    set role [string range [$inst getName] [string length ${prefix}_] end]
    switch $role {
      tiehi   { [$inst findITerm H] connect $high }
      tielo   { [$inst findITerm L] connect $low }
      default {
        set tie [expr {[string match nand* $role] ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }
  }
  if {$region ne ""} {
    set group [$block findGroup $region]
    foreach inst $members {
      $group addInst $inst
    }
  }
  set spare_insts [concat $spare_insts $members]
}
puts "spare: [llength $spare_islands] islands, [llength $spare_insts] cells"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
global_connect
legalize_new [concat $new_insts $spare_insts]

# Island extent and distance from its target after legalization
foreach island $spare_islands {
  lassign $island name x y
  set prefix spare[string range $name 6 end]
  set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  puts [format "spare: %s at (%.2f, %.2f), %.2f x %.2f um, %.2f um from its target" $name \
    [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] \
    [expr {abs(($x_min + $x_max) / 2.0 / $dbu - $x) + abs(($y_min + $y_max) / 2.0 / $dbu - $y)}]]
}

# ----------------------------------------------------------------------------
# Routing of the new and touched nets
# ----------------------------------------------------------------------------
route_touched [concat $::touched $spare_nets] $out_dir $min_signal_layer $top_layer

write_db $out_dir/change_order.odb
write_def $out_dir/change_order.def
