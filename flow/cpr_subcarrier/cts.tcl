# ============================================================================
# cts.tcl : clock tree, timing and hold repair of the partition
# ============================================================================

source flow/common/platform.tcl
source flow/common/timing.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

file delete $build_dir/timing_summary.txt
open_stage_corners $build_dir/detail_place.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# upper layers at about 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put both SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the net while the tree is
# built and join the register tree beside them afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set root_name [[[$inst findITerm [lindex $sram_clock_pin_names 0]] getNet] getName]
    foreach pin $sram_clock_pin_names {
      [$inst findITerm $pin] disconnect
    }
    lappend srams [list $inst $root_name]
  }
}
puts "clock tree: clock pins of [llength $srams] SRAMs held off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree from the clk port, through the angle array's clock gate, built at
# the slow corner.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Nets of the tree from the clk port, through buffers and inverters only, so
# that no leaf behind the clock gate is chosen.
proc ungated_leaf_nets {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return ""
}

# Each SRAM's two clock pins load 50 fF, three times a leaf net of the
# tree, so they get a buffer of their own. It hangs on the parent of the
# nearest leaf buffer, which puts the pins at the depth of the registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach item $srams {
  lassign $item sram root_name
  set pins [lmap pin $sram_clock_pin_names {$sram findITerm $pin}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [ungated_leaf_nets [$block findNet $root_name]] {
    set location [net_driver_location $net]
    if {$location eq "" || ![lindex $location 0]} {
      continue
    }
    set distance [expr {abs([lindex $location 1] - $x) + abs([lindex $location 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clock tree near [$sram getName]"
  }
  set parent ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
  }
  if {$parent eq ""} {
    error "leaf [$best getName] has no parent net"
  }
  foreach iterm $pins {
    $iterm connect $parent
  }
  set tag [expr {[string match $sram_a_pattern [$sram getName]] ? "deskew" : "reskew"}]
  set x_um [expr {double($x) / $dbu + $sram_clock_buffer_offset}]
  set y_um [expr {double($y) / $dbu}]
  insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins [lmap pin $sram_clock_pin_names {string cat [$sram getName] / $pin}]] \
    -buffer_name clkbuf_sram_$tag -net_name clknet_sram_$tag -location [list $x_um $y_um]
  puts [format "clock tree: %s clock pins behind a %s from %s, beside leaf %s" \
    [$sram getName] $sram_clock_buffer [$parent getName] [$best getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked as built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
timing_summary tree $build_dir/timing_summary.txt $repair_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at both. scan_en is freed for hold
# repair, so that the shift paths from each flop to the next get their
# padding; the functional and shift modes then hold it by case analysis.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Power recovery
if {$recover_power > 0} {
  repair_timing -recover_power $recover_power -setup_margin $recover_setup_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_design_area
timing_summary cts $build_dir/timing_summary.txt $repair_corners

save_stage $build_dir/cts
